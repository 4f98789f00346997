// First step of the global clock

module mutant10_first_step (
  output first
);

  assign first = $initstate;

endmodule
