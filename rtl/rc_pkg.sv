// Route computer constants

package rc_pkg;

  // Result status codes
  localparam logic [3:0] STATUS_ADD_DONE         = 4'd0;
  localparam logic [3:0] STATUS_DROP_DONE        = 4'd1;
  localparam logic [3:0] STATUS_ADD_REFUSED      = 4'd2;
  localparam logic [3:0] STATUS_FORMAT_ERROR     = 4'd3;
  localparam logic [3:0] STATUS_SOURCE_BUSY      = 4'd4;
  localparam logic [3:0] STATUS_DESTINATION_BUSY = 4'd5;
  localparam logic [3:0] STATUS_NOT_CONNECTED    = 4'd6;
  localparam logic [3:0] STATUS_DROP_MISMATCH    = 4'd7;
  localparam logic [3:0] STATUS_PARITY_ERROR     = 4'd8;

  // Request kinds, decided from the header
  localparam logic [1:0] KIND_HEADER_ERROR = 2'd0;
  localparam logic [1:0] KIND_ADD          = 2'd1;
  localparam logic [1:0] KIND_DROP         = 2'd2;

  // Availability write data sources
  localparam logic [1:0] DATA_ZEROS = 2'd0;
  localparam logic [1:0] DATA_ONES  = 2'd1;
  localparam logic [1:0] DATA_COPY  = 2'd2;
  localparam logic [1:0] DATA_DEBUG = 2'd3;

  // Availability write mask sources
  localparam logic [1:0] MASK_ALL        = 2'd0;
  localparam logic [1:0] MASK_COVER      = 2'd1;
  localparam logic [1:0] MASK_FREE_INPUT = 2'd2;

  // Debug memory codes
  localparam logic [1:0] MEMORY_AVAILABILITY = 2'd0;
  localparam logic [1:0] MEMORY_EGRESS       = 2'd2;

endpackage
