module reset_x_watch #(
  parameter SCOPE = "",
  parameter NAME = "",
  parameter KIND = "control",
  parameter CLOCK = "core",
  parameter VALID = "-",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input int               edges,
  input int               origin,
  input logic             armed,
  input logic             qualifier,
  input logic             report,
  input logic [WIDTH-1:0] value
);

  // Icarus cannot pass a string-typed parameter down a level, so the names
  // above are untyped.

  // sample at the falling edge
  // An init item must be high, every other item only known. Data is judged
  // while its qualifier is not low, so an unknown qualifier counts too.
  logic             bad;
  int               samples = 0;
  int               unknown = 0;
  int               qualified = 0;
  int               armed_edge = -1;
  int               first_bad_edge = -1;
  int               last_bad_edge = -1;
  int               first_edge = -1;
  int               last_edge = -1;
  logic [WIDTH-1:0] first_bad_value;

  always @(negedge clk) begin
    if (KIND == "init")
      bad = value !== {WIDTH{1'b1}};
    else
      bad = qualifier !== 1'b0 && $isunknown(value);

    if (first_edge < 0)
      first_edge = edges;
    last_edge = edges;
    if (bad)
      last_bad_edge = edges;

    if (armed) begin
      if (armed_edge < 0)
        armed_edge = edges;
      samples = samples + 1;
      if (qualifier !== 1'b0)
        qualified = qualified + 1;
      if (bad) begin
        unknown = unknown + 1;
        if (first_bad_edge < 0) begin
          first_bad_edge  = edges;
          first_bad_value = value;
        end
      end
    end
  end

  // report in cycles of the watched domain
  int known_from;

  always @(posedge report) begin
    if (SCOPE != "")
      $write("ITEM name=%s.%s", SCOPE, NAME);
    else
      $write("ITEM name=%s", NAME);

    known_from = last_bad_edge < 0 ? first_edge : last_bad_edge + 1;
    $write(" kind=%s clock=%s valid=%s samples=%0d qualified=%0d unknown=%0d from=%0d last=%0d known_from=%0d",
           KIND, CLOCK, VALID, samples, qualified, unknown, armed_edge - origin, last_edge - origin,
           known_from - origin);

    if (first_bad_edge < 0)
      $display("");
    else
      $display(" first=%0d value=%h", first_bad_edge - origin, first_bad_value);
  end

endmodule
