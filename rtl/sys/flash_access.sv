// SPI flash access for image update
module flash_access #(
  parameter int HALF_PERIOD = 4
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        control_write,
  input  logic        control_select,
  input  logic        data_write,
  input  logic [7:0]  data_value,
  output logic [31:0] control_status,
  output logic [31:0] data_status,
  output logic        flash_clock,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);
  // Flash map of the 16 MB part
  localparam logic [23:0] PRIMARY_BASE = 24'h400000;

  localparam int HALF_BITS = $clog2(HALF_PERIOD + 1);

  logic        selected;
  logic        refused;
  logic [2:0]  byte_index;
  logic        guarded;
  logic [23:0] held;
  logic [31:0] shift_out;
  logic [6:0]  shift_in;
  logic [7:0]  received;
  logic [5:0]  bits_left;
  logic [HALF_BITS-1:0] half_count;

  (* async_reg = "true" *) logic [1:0] miso_sync;
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) miso_sync <= '0;
    else          miso_sync <= {miso_sync[0], flash_miso};
  end

  wire busy = bits_left != '0;

  // Classify the command byte
  function automatic logic is_open_command(input logic [7:0] command);
    case (command)
      8'h03, 8'h0B, 8'h05, 8'h35, 8'h9F, 8'hAB, 8'h06, 8'h04, 8'h66, 8'h99: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic is_guarded_command(input logic [7:0] command);
    case (command)
      8'h02, 8'h20, 8'h52, 8'hD8: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      selected    <= 1'b0;
      refused     <= 1'b0;
      byte_index  <= '0;
      guarded     <= 1'b0;
      held        <= '0;
      shift_out   <= '0;
      shift_in    <= '0;
      received    <= '0;
      bits_left   <= '0;
      half_count  <= '0;
      flash_clock <= 1'b0;
      flash_cs_n  <= 1'b1;
      flash_mosi  <= 1'b0;
    end else begin
      // Open or close a transaction
      if (control_write && !busy) begin
        selected <= control_select;
        if (control_select && !selected) begin
          refused    <= 1'b0;
          byte_index <= '0;
          guarded    <= 1'b0;
        end
        if (!control_select) flash_cs_n <= 1'b1;
      end

      // Accept a byte and decide whether it reaches the flash
      if (data_write && !busy && selected && !refused) begin
        if (byte_index != 3'd7) byte_index <= byte_index + 1'b1;
        if (byte_index == 3'd0) begin
          if (is_guarded_command(data_value)) begin
            guarded <= 1'b1;
            held    <= {data_value, 16'h0};
          end else if (is_open_command(data_value)) begin
            shift_out  <= {data_value, 24'h0};
            bits_left  <= 6'd8;
            flash_cs_n <= 1'b0;
          end else begin
            refused <= 1'b1;
          end
        end else if (guarded && byte_index == 3'd1) begin
          held[15:8] <= data_value;
        end else if (guarded && byte_index == 3'd2) begin
          held[7:0] <= data_value;
        end else if (guarded && byte_index == 3'd3) begin
          if ({held[15:0], data_value} >= PRIMARY_BASE) begin
            shift_out  <= {held, data_value};
            bits_left  <= 6'd32;
            flash_cs_n <= 1'b0;
          end else begin
            refused <= 1'b1;
          end
        end else begin
          shift_out  <= {data_value, 24'h0};
          bits_left  <= 6'd8;
          flash_cs_n <= 1'b0;
        end
      end

      // Shift one bit, mode 0, sampling late in the high phase
      if (busy) begin
        if (half_count != HALF_BITS'(HALF_PERIOD - 1)) begin
          half_count <= half_count + 1'b1;
        end else begin
          half_count  <= '0;
          flash_clock <= !flash_clock;
          if (flash_clock) begin
            shift_in  <= {shift_in[5:0], miso_sync[1]};
            shift_out <= {shift_out[30:0], 1'b0};
            bits_left <= bits_left - 1'b1;
            if (bits_left == 6'd1) received <= {shift_in[6:0], miso_sync[1]};
          end
        end
      end
      if (busy && half_count == '0 && !flash_clock) flash_mosi <= shift_out[31];
    end
  end

  assign control_status = {29'd0, refused, busy, selected};
  assign data_status    = {23'd0, busy, received};
endmodule
