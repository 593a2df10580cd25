// Transport delay of a group of pins, simulation only.
// Each change is queued with its value, because in Verilator "y <= #d x"
// takes x when the delay ends, which loses or inverts a pulse shorter than d.
`timescale 1ps/1ps
module transport_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  longint           delay_ps,
  output logic [WIDTH-1:0] out
);

  longint           due [$];
  logic [WIDTH-1:0] pending [$];
  event             changed;

  initial out = in;

  always @(in) begin
    due.push_back($time + delay_ps);
    pending.push_back(in);
    -> changed;
  end

  always begin
    if (due.size() == 0) @(changed);
    else begin
      #(due[0] - $time);
      out = pending.pop_front();
      void'(due.pop_front());
    end
  end

endmodule
