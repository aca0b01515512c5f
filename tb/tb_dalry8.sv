// the testbench at eight slices, for review runs that need the full channel count
module tb_dalry8;
  tb_dalry bench ();
  defparam bench.dut.NUM_SLICES = 8;
endmodule
