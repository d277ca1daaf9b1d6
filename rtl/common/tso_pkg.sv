// Offload card shared definitions
package tso_pkg;

  // sizes
  localparam int PORTS          = 4;
  localparam int TAGS_PER_PORT  = 16;
  localparam int RING_WORDS     = 1024;      // 8 KB of 64-bit words a port
  localparam int QUEUE_DEPTH    = 16;
  localparam int SLOTS          = 4;         // 4 KB line-buffer slots a port
  localparam int SLOT_WORDS     = 1024;      // 32-bit words a slot
  localparam int FRAME_LIMIT    = 9018;      // frame bytes without FCS
  localparam int MAX_READ_BYTES = 512;
  localparam int POSTED_FIFO_WORDS  = 512;
  localparam int REG_READ_SLOTS     = 4;
  localparam int STATUS_KEEP        = 16;

  // link control word and packet types
  localparam logic [7:0] LW_IDLE   = 8'h5A;
  localparam logic [7:0] LW_MARKER = 8'h69;
  localparam logic [7:0] LW_TRAIN  = 8'h3C;
  localparam logic [7:0] PT_POSTED_WRITE    = 8'h81;
  localparam logic [7:0] PT_REG_READ        = 8'h82;
  localparam logic [7:0] PT_READ_COMPLETION = 8'h83;
  localparam logic [7:0] PT_READ_REQUESTS   = 8'h91;
  localparam logic [7:0] PT_RX_FRAME        = 8'h92;
  localparam logic [7:0] PT_SEND_STATUS     = 8'h93;
  localparam logic [7:0] PT_REG_READ_COMPLETION = 8'h94;

  localparam logic [31:0] ALIGN_PATTERN   = 32'h3A5C96E1;
  localparam int          MARKER_INTERVAL = 1024;   // blocks

  // status results
  localparam logic [1:0] STATUS_DONE     = 2'd1;
  localparam logic [1:0] STATUS_ABORTED  = 2'd2;
  localparam logic [1:0] STATUS_REJECTED = 2'd3;

  // register map
  localparam logic [23:0] REG_ID             = 24'h000000;
  localparam logic [23:0] REG_VERSION        = 24'h000004;
  localparam logic [23:0] REG_SCRATCH        = 24'h000008;
  localparam logic [23:0] REG_STATUS         = 24'h00000C;
  localparam logic [23:0] REG_LINK_TRAININGS = 24'h000010;
  localparam logic [23:0] REG_LINK_FAULTS    = 24'h000014;
  localparam logic [23:0] REG_EPOCH          = 24'h000018;
  localparam logic [23:0] REG_MDIO_COMMAND   = 24'h000020;
  localparam logic [23:0] REG_MDIO_DATA      = 24'h000024;
  localparam logic [23:0] REG_PHY_RESET      = 24'h000028;
  localparam logic [23:0] REG_FLASH_CONTROL  = 24'h000030;
  localparam logic [23:0] REG_FLASH_DATA     = 24'h000034;
  localparam logic [23:0] REG_REBOOT         = 24'h000038;
  localparam logic [23:0] PORT_REG_BASE      = 24'h001000;   // + port * 0x100
  localparam logic [23:0] QUEUE_WINDOW_BASE  = 24'h010000;   // + port * 0x1000
  localparam logic [23:0] TEMPLATE_BASE      = 24'h100000;   // + flow * 0x100

  localparam logic [31:0] ID_VALUE       = 32'h4F545331;
  localparam logic [31:0] VERSION_VALUE  = 32'h0004_0001;
  localparam logic [31:0] REBOOT_KEY     = 32'h5245424F;
  localparam logic [31:0] UNMAPPED_VALUE = 32'hFFFFFFFF;

  // port register offsets
  localparam logic [7:0] PR_CONTROL        = 8'h00;
  localparam logic [7:0] PR_STATUS         = 8'h04;
  localparam logic [7:0] PR_SENDS_ACCEPTED = 8'h08;
  localparam logic [7:0] PR_SENDS_DONE     = 8'h0C;
  localparam logic [7:0] PR_SENDS_ABORTED  = 8'h10;
  localparam logic [7:0] PR_POSTS_DROPPED  = 8'h14;
  localparam logic [7:0] PR_FRAMES_SENT    = 8'h18;
  localparam logic [7:0] PR_BYTES_SENT     = 8'h1C;
  localparam logic [7:0] PR_LAST_SEND_ID   = 8'h20;
  localparam logic [7:0] PR_RX_FRAMES      = 8'h24;
  localparam logic [7:0] PR_RX_DROPPED     = 8'h28;
  localparam logic [7:0] PR_RX_FCS_ERRORS  = 8'h2C;
  localparam logic [7:0] PR_PAUSE_RECEIVED = 8'h30;
  localparam logic [7:0] PR_PAUSE_SENT     = 8'h34;
  localparam logic [7:0] PR_MAC_LOW        = 8'h38;
  localparam logic [7:0] PR_MAC_HIGH       = 8'h3C;
  localparam logic [7:0] PR_RX_OVERSIZE    = 8'h40;

  // read request word
  typedef struct packed {
    logic [47:0] address;
    logic [8:0]  length_minus_one;
    logic        epoch;
    logic [5:0]  tag;            // port in bits 5:4
  } read_request_t;

  // status word
  typedef struct packed {
    logic [1:0]  port;
    logic [1:0]  result;
    logic [15:0] send_id;
    logic [15:0] segments;
    logic [27:0] zero;
  } status_word_t;

  // descriptor header, words 0 to 2
  typedef struct packed {
    logic [15:0] send_id;
    logic [11:0] flow;
    logic [16:0] total_length;
    logic [31:0] sequence_number;
    logic [31:0] acknowledge;
    logic [15:0] window;
    logic [15:0] ip_id;
    logic [7:0]  tcp_flags;
  } send_info_t;

  // chunk of a send, fetch to segmenter
  typedef struct packed {
    logic [9:0]  ring_word;      // first 64-bit ring word
    logic [2:0]  first_lane;     // byte lane of the first byte
    logic [9:0]  length;         // 1 to 512 bytes, 0 only with error
    logic        last;           // last chunk of the send
    logic        error;          // send aborted, no data
    logic        rejected;       // with error, the descriptor was malformed
  } chunk_t;

  // template context, header generator to segmenter
  typedef struct packed {
    logic [7:0]  header_length;
    logic [13:0] mss;
    logic        outer;          // encapsulated, outer header ahead of the frame
    logic        error;          // fill failed or illegal template
  } context_t;

  // segment closed, segmenter to header generator
  typedef struct packed {
    logic [1:0]  slot;
    logic [16:0] offset;         // payload offset within the send
    logic [13:0] payload_length;
    logic        first;
    logic        last;
    logic [15:0] payload_sum;    // folded ones'-complement sum of the payload
  } segment_t;

  // per-send completion, end of a port pipeline
  typedef struct packed {
    logic [15:0] send_id;
    logic [1:0]  result;
    logic [15:0] segments;
  } send_result_t;

  // SRAM request, core side
  typedef struct packed {
    logic        write;
    logic [18:0] address;
    logic [31:0] data;
    logic        last;           // end of burst
  } sram_request_t;

  // CRC-8, polynomial 0x07, over bits 63:8 of a control word
  function automatic logic [7:0] crc8_word(input logic [63:0] word);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 63; i >= 8; i--) begin
      logic feedback;
      feedback = crc[7] ^ word[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // CRC-32 step over one 64-bit word, polynomial 0x04C11DB7, MSB first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc_in, input logic [63:0] word);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 63; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // CRC-32 step over the trailer's low 32 bits
  function automatic logic [31:0] crc32_half(input logic [31:0] crc_in, input logic [31:0] half);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ half[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

endpackage
