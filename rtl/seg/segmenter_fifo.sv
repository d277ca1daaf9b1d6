// Segmenter small FIFO
module segmenter_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk_core,
  input  logic             rst_core,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      entries [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;

  assign head  = entries[read_pointer[POINTER_BITS-1:0]];
  assign empty = write_pointer == read_pointer;

  always_ff @(posedge clk_core) begin
    if (push)
      entries[write_pointer[POINTER_BITS-1:0]] <= push_data;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop)  read_pointer  <= read_pointer + 1'b1;
    end
  end

endmodule
