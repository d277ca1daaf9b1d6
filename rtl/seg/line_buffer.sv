// Segmenter line buffer
module line_buffer (
  input  logic        clk_core,

  input  logic        fill_write_enable,
  input  logic [11:0] fill_address,
  input  logic [31:0] fill_data,
  input  logic [3:0]  fill_mask,

  input  logic        header_write_enable,
  input  logic [11:0] header_address,
  input  logic [31:0] header_data,
  input  logic [3:0]  header_mask,

  input  logic        copy_read_enable,
  input  logic [11:0] copy_address,
  output logic [31:0] copy_data
);

  logic [11:0] shared_address;

  assign shared_address = header_write_enable ? header_address : copy_address;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    // The fill port and the shared port never touch the same slot, so the
    // collision check is switched off to let yosys map a true dual-port EBR.
    (* no_rw_check *) logic [7:0] lane_memory [4096];

    // fill port
    always_ff @(posedge clk_core) begin
      if (fill_write_enable && fill_mask[lane])
        lane_memory[fill_address] <= fill_data[8*lane +: 8];
    end

    // header writes, else copy reads
    always_ff @(posedge clk_core) begin
      if (header_write_enable) begin
        if (header_mask[lane])
          lane_memory[shared_address] <= header_data[8*lane +: 8];
      end else if (copy_read_enable) begin
        copy_data[8*lane +: 8] <= lane_memory[shared_address];
      end
    end
  end

endmodule
