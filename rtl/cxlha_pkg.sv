// -----------------------------------------------------------------------------
// cxlha_pkg.sv : sizes, opcodes and encodings of the host agent
// -----------------------------------------------------------------------------

package cxlha_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TRACKER_DEPTH   = 48;
  localparam int TRACKER_BITS    = 6;
  localparam int SNOOP_DEPTH     = 32;
  localparam int SNOOP_BITS      = 5;
  localparam int SNOOP_HOST_MAX  = 24;
  localparam int LINE_BITS       = 40;
  localparam int DATA_BITS       = 512;
  localparam int ID_BITS         = 12;
  localparam int HTAG_BITS       = 10;

  // filter geometry: 1,024 sets in four banks of 256 rows, four ways a set
  localparam int SF_BANKS        = 4;
  localparam int SF_ROWS         = 256;
  localparam int SF_WAYS         = 4;
  localparam int SF_TAG_BITS     = 30;
  localparam int SF_WAY_BITS     = 32;

  // advertised credits of the inbound channels
  localparam int D2H_REQ_CREDITS  = 8;
  localparam int D2H_RSP_CREDITS  = 8;
  localparam int D2H_DATA_CREDITS = 4;
  localparam int FAB_CMP_CREDITS  = 8;
  localparam int FAB_SNP_CREDITS  = 8;
  localparam int FAB_RDAT_CREDITS = 4;

  // largest credit count held for an outbound channel
  localparam int OUT_CREDIT_MAX   = 31;
  localparam int OUT_CREDIT_BITS  = 5;

  // filter initialization, one row a cycle
  localparam int SF_INIT_CYCLES   = 256;

  // ---------------------------------------------------------------- D2H request opcodes
  localparam logic [4:0] D2H_RDCURR           = 5'h01;
  localparam logic [4:0] D2H_RDOWN            = 5'h02;
  localparam logic [4:0] D2H_RDSHARED         = 5'h03;
  localparam logic [4:0] D2H_RDANY            = 5'h04;
  localparam logic [4:0] D2H_RDOWNNODATA      = 5'h05;
  localparam logic [4:0] D2H_CLEANEVICT       = 5'h09;
  localparam logic [4:0] D2H_DIRTYEVICT       = 5'h0A;
  localparam logic [4:0] D2H_CLEANEVICTNODATA = 5'h0B;

  // ---------------------------------------------------------------- D2H response opcodes
  localparam logic [4:0] D2H_RSPSHITSE        = 5'h01;
  localparam logic [4:0] D2H_RSPIHITI         = 5'h04;
  localparam logic [4:0] D2H_RSPIHITSE        = 5'h05;
  localparam logic [4:0] D2H_RSPVHITV         = 5'h06;
  localparam logic [4:0] D2H_RSPSFWDM         = 5'h07;
  localparam logic [4:0] D2H_RSPIFWDM         = 5'h0F;
  localparam logic [4:0] D2H_RSPVFWDV         = 5'h16;

  // ---------------------------------------------------------------- H2D request (snoop) opcodes
  localparam logic [2:0] H2D_SNPDATA          = 3'b001;
  localparam logic [2:0] H2D_SNPINV           = 3'b010;
  localparam logic [2:0] H2D_SNPCUR           = 3'b011;

  // ---------------------------------------------------------------- H2D response opcodes
  localparam logic [3:0] H2D_GO               = 4'b0100;
  localparam logic [3:0] H2D_GO_WRITEPULL     = 4'b0101;
  localparam logic [3:0] H2D_GO_WRITEPULL_DROP = 4'b1000;

  // GO state, carried in h2d_rsp_data[3:0]
  localparam logic [3:0] GO_STATE_I           = 4'b0011;
  localparam logic [3:0] GO_STATE_S           = 4'b0001;
  localparam logic [3:0] GO_STATE_E           = 4'b0010;
  localparam logic [3:0] GO_STATE_M           = 4'b0110;
  localparam logic [3:0] GO_STATE_ERR         = 4'b0100;

  // ---------------------------------------------------------------- host fabric
  // fab_req read opcodes
  localparam logic [2:0] FAB_RDSHARED         = 3'd1;
  localparam logic [2:0] FAB_RDOWN            = 3'd2;
  localparam logic [2:0] FAB_RDANY            = 3'd3;
  localparam logic [2:0] FAB_RDOWNNODATA      = 3'd4;
  localparam logic [2:0] FAB_RDCURR           = 3'd5;

  // fab_cmp granted state
  localparam logic [1:0] FAB_GRANT_I          = 2'd0;
  localparam logic [1:0] FAB_GRANT_S          = 2'd1;
  localparam logic [1:0] FAB_GRANT_E          = 2'd2;
  localparam logic [1:0] FAB_GRANT_M          = 2'd3;

  // fab_snp opcodes
  localparam logic [1:0] FAB_SNPDATA          = 2'd1;
  localparam logic [1:0] FAB_SNPINV           = 2'd2;
  localparam logic [1:0] FAB_SNPCUR           = 2'd3;

  // fab_srsp opcodes
  localparam logic [2:0] FAB_RSPI             = 3'd0;
  localparam logic [2:0] FAB_RSPS             = 3'd1;
  localparam logic [2:0] FAB_RSPV             = 3'd2;
  localparam logic [2:0] FAB_RSPIFWDM         = 3'd3;
  localparam logic [2:0] FAB_RSPSFWDM         = 3'd4;
  localparam logic [2:0] FAB_RSPVFWDV         = 3'd5;

  // fab_wdat kinds
  localparam logic       FAB_WDAT_WRITEBACK   = 1'b0;
  localparam logic       FAB_WDAT_SNOOPDATA   = 1'b1;

  // ---------------------------------------------------------------- filter way states
  localparam logic [1:0] SF_I                 = 2'b00;
  localparam logic [1:0] SF_S                 = 2'b01;
  localparam logic [1:0] SF_E                 = 2'b10;
  localparam logic [1:0] SF_R                 = 2'b11;

  // ---------------------------------------------------------------- UQID space
  // request tracker entries (write pull) and snoop tracker entries (snoop response and data)
  localparam logic [11:0] UQID_SNOOP_BASE     = 12'h040;

endpackage
