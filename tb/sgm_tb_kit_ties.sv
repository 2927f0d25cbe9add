// Tie cells of the kit that the RTL instantiates, for tb/run_bench.sh, which builds the bench from rtl/*.sv and
// tb/sgm_tb*.sv alone. The sign-off tool brings the kit's own models and does not read this file.
module sg13g2_tiehi (
  output wire L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output wire L_LO
);
  assign L_LO = 1'b0;
endmodule
