// Receive scatter buffer: shared sizes and record layouts
package rsb_pkg;

  // Fixed sizes
  localparam int SLOTS = 64;
  localparam int TAGS = 128;
  localparam int WRITE_IDS = 64;
  localparam int STAGING_BEATS = 512;
  localparam int DESCRIPTORS = 256;
  localparam int DOORBELL_DEPTH = 8;
  localparam int JOB_DEPTH = 8;
  localparam int SCAN_CHAINS = 8;

  // Header bytes kept on chip
  localparam int HEADER_BYTES = 128;

  // Completion status bits
  localparam int STATUS_NO_BUFFER = 0;
  localparam int STATUS_LENGTH_ERROR = 1;
  localparam int STATUS_WRITE_ERROR = 2;

  // Packet job, from the splitter to the DMA writer at the packet's last beat
  typedef struct packed {
    logic [6:0] tag;
    logic [4:0] queue;
    logic [15:0] sequence_number;
    logic [13:0] counted_length;
    logic length_error;
    logic [13:0] payload_bytes;
    logic [8:0] staging_start;
    logic [8:0] staging_beats;
  } job_t;

  // Packet context, written once per packet by the DMA writer and read at release
  typedef struct packed {
    logic length_error;
    logic no_buffer;
    logic [5:0] descriptors;
    logic [13:0] written_bytes;
    logic [13:0] counted_length;
    logic [6:0] tag;
    logic [4:0] queue;
    logic [15:0] sequence_number;
  } context_t;

  // Doorbell word
  typedef struct packed {
    logic [15:0] reserved;
    logic [15:0] sequence_number;
    logic [6:0] tag;
    logic [13:0] length;
    logic [4:0] queue;
    logic [5:0] slot;
  } doorbell_t;

  // Memory BIST command, one per macro depth
  typedef struct packed {
    logic mode;
    logic ce;
    logic we;
    logic [7:0] addr;
    logic write_bit;
    logic check;
    logic expect_bit;
  } bist_cmd_t;

endpackage
