# Technology and libraries

# Read the physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Read the slow corner
foreach lib $slow_libs {
  read_liberty $lib
}
