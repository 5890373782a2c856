// ------------------------------------------------------------------
// wcp_pkg.sv  Shared sizes and constants of the predictor
// ------------------------------------------------------------------
package wcp_pkg;

  // ----------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------
  localparam int USERS       = 4;

  // ----------------------------------------------------------------
  // Configuration limits and resets
  // ----------------------------------------------------------------
  localparam logic [2:0]  K_MIN      = 3'd2;
  localparam logic [2:0]  K_MAX      = 3'd6;
  localparam logic [2:0]  K_RESET    = 3'd4;
  localparam logic [15:0] LOAD_RESET = 16'h0100;
  localparam logic [31:0] ID_VALUE   = 32'h5743_5031;

  // ----------------------------------------------------------------
  // Register addresses
  // ----------------------------------------------------------------
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONFIG          = 12'h004;
  localparam logic [11:0] ADDR_LOAD            = 12'h008;
  localparam logic [11:0] ADDR_STATUS          = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND         = 12'h010;
  localparam logic [11:0] ADDR_DROP_COUNT      = 12'h014;
  localparam logic [11:0] ADDR_NOWEIGHTS_COUNT = 12'h018;
  localparam logic [11:0] ADDR_REFRESH_COUNT   = 12'h01C;
  localparam logic [11:0] ADDR_USER_STATE      = 12'h020;
  localparam logic [11:0] ADDR_LATENCY_BASE    = 12'h024;

  // ----------------------------------------------------------------
  // STATUS bits
  // ----------------------------------------------------------------
  localparam int STATUS_BITS          = 5;
  localparam int ST_OCC_DROPPED       = 0;
  localparam int ST_PIVOT_CLAMPED     = 1;
  localparam int ST_WEIGHT_SATURATED  = 2;
  localparam int ST_NO_WEIGHTS        = 3;
  localparam int ST_REFRESH_DONE      = 4;

endpackage
