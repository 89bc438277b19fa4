package urr_pkg;

  // event fields
  localparam int EVT_W = 48;
  localparam int SESSION_W = 10;
  localparam int LOCAL_SESSION_W = 7;
  localparam int FLOW_W = 8;
  localparam int RG_W = 7;
  localparam int LEN_W = 22;

  // counter fields
  localparam int BYTES_W = 40;
  localparam int PKTS_W = 24;
  localparam int HALF_W = 64;
  localparam int BEAT_W = 128;

  // descriptor fields
  localparam int DESC_W = 28;
  localparam int DESC_VALID = 27;

  // slice operation bus
  localparam int OP_KIND_W = 3;
  localparam int OP_DATA_W = 45;
  localparam int RSP_TAG_W = 2;

  localparam logic [2:0] OP_EVENT = 3'd0;
  localparam logic [2:0] OP_FLIP = 3'd1;
  localparam logic [2:0] OP_ENTRY_RESET = 3'd2;
  localparam logic [2:0] OP_ENTRY_READ = 3'd3;
  localparam logic [2:0] OP_DESC_WRITE = 3'd4;
  localparam logic [2:0] OP_DESC_READ = 3'd5;

  localparam logic [1:0] TABLE_SESSION = 2'd0;
  localparam logic [1:0] TABLE_FLOW = 2'd1;
  localparam logic [1:0] TABLE_RG = 2'd2;

  localparam logic [1:0] RSP_ENTRY = 2'd0;
  localparam logic [1:0] RSP_DESC_READ = 2'd1;
  localparam logic [1:0] RSP_DESC_WRITE = 2'd2;
  localparam logic [1:0] RSP_FLIP = 2'd3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ARG = 12'h008;
  localparam logic [11:0] REG_CMD = 12'h00C;
  localparam logic [11:0] REG_RESULT = 12'h010;

  localparam logic [2:0] CMD_SNAP_RESET = 3'd1;
  localparam logic [2:0] CMD_SNAP_READ = 3'd2;
  localparam logic [2:0] CMD_DESC_WRITE = 3'd3;
  localparam logic [2:0] CMD_DESC_READ = 3'd4;
  localparam logic [2:0] CMD_DROP_COUNT = 3'd5;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;

endpackage
