Entries per bank
================

``ENTRIES`` may lie between 16 and 32 and is set once, after the first
synthesis count, to the value whose placed design comes nearest 48,000 cells.

The first synthesis of the complete RTL at 24 entries gave 67,110 standard
cells and 16 SRAMs, with 12,697 flip-flops and 96 clock gates. About 44% of
the gates sat in the 96 entries, so each entry costs about 436 cells in its
bank. Placed in the planned core, that netlist read about 80,000 cells with
taps and repair buffers (trial 1 in `runs.rst <runs.rst>`_).

Even at 16 entries the design places above the estimate, so 16, the lowest
legal value, is the one nearest 48,000. With the same RTL the synthesized count
then fell to 53,165, and to 50,452 after the bank's drain tokens were sized from
``ENTRIES`` and its free record search was split by SRAM half.

==========  =================  =========  ===========  ======  ============
entries     synthesized cells  registers  clock gates  placed  run
==========  =================  =========  ===========  ======  ============
24          67,110             12,697     96           80,000  trial 1
16          53,165             10,505     64           --      trial 2
16          50,452             10,205     64           60,946  trial 2, HEAD
==========  =================  =========  ===========  ======  ============

About 11,700 of the 16-entry cells are inverters behind flip-flops. The only
ASAP7 flip-flops with a scan twin have an inverted output, and synthesis keeps
every register at the RTL's polarity so that equivalence can pair them. A
48,000-cell design would need about 13 entries a bank, below the legal range,
so the estimate is missed by about 27% and the outline was grown to match
(`outline.rst <outline.rst>`_).
