module model_ports (clk, alloc_addr, mesh_in_flit, mesh_in_valid, scan_in);
  input clk;
  input [41:0] alloc_addr;
  input [287:0] mesh_in_flit;
  input mesh_in_valid;
  input [15:0] scan_in;
  mshr u_mshr (.clk(clk), .alloc_addr(alloc_addr), .mesh_in_flit(mesh_in_flit), .mesh_in_valid(mesh_in_valid), .scan_in(scan_in));
endmodule
