// the SystemVerilog reader has no $initstate, so this module is read as plain Verilog
module initial_step (
  output wire active
);

  assign active = $initstate;

endmodule
