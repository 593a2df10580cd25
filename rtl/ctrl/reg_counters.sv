// Event counters of a register block: 32 bits, wrapping, cleared by a write.
// A clear in the cycle of an increment keeps the increment, so the counter
// reads the increment afterwards.
module reg_counters #(
  parameter int COUNTERS        = 1,
  parameter int INCREMENT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [COUNTERS-1:0]        clear,
  input  logic [INCREMENT_WIDTH-1:0] increment [COUNTERS],
  output logic [31:0]                value [COUNTERS]
);

  for (genvar c = 0; c < COUNTERS; c++) begin : counter
    always_ff @(posedge clk or posedge rst)
      if (rst)           value[c] <= '0;
      else if (clear[c]) value[c] <= 32'(increment[c]);
      else               value[c] <= value[c] + 32'(increment[c]);
  end

endmodule
