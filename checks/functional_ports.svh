// ----------------------------------------------------------------------------
// functional_ports.svh
// Functional ports of the netlist, inputs idle
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Functional inputs, idle
// ----------------------------------------------------------------------------

logic [1:0]          fab_arb_id       = '0;
logic [3:0]          fab_arb_req_in   = '0;
logic                fab_arb_pri_in   = 1'b0;
logic                fab_snp_valid    = 1'b0;
logic [2:0]          fab_snp_cmd      = '0;
logic [ADDR_W-1:0]   fab_snp_addr     = '0;
logic [7:0]          fab_snp_id       = '0;
logic [15:0]         fab_snp_data     = '0;
logic                fab_rsp_in_valid = 1'b0;
logic [2:0]          fab_rsp_in_code  = '0;
logic [TAG_W-1:0]    fab_rsp_in_tag   = '0;
logic                fab_rsp_in_excl  = 1'b0;
logic                fab_din_valid    = 1'b0;
logic [TAG_W-1:0]    fab_din_tag      = '0;
logic                fab_din_beat     = 1'b0;
logic [DATA_W-1:0]   fab_din_data     = '0;
logic [CHECK_W-1:0]  fab_din_check    = '0;
logic                core_req_valid   = 1'b0;
logic [1:0]          core_req_cmd     = '0;
logic [ADDR_W-1:0]   core_req_addr    = '0;
logic [7:0]          core_req_attr    = '0;
logic [1:0]          core_req_core    = '0;
logic [4:0]          core_req_id      = '0;
logic                core_prs_valid   = 1'b0;
logic [1:0]          core_prs_result  = '0;
logic [3:0]          core_prs_id      = '0;
logic                core_wd_valid    = 1'b0;
logic                core_wd_kind     = 1'b0;
logic                core_wd_beat     = 1'b0;
logic [DATA_W-1:0]   core_wd_data     = '0;

// An idle cluster holds core_prb_ready high, ready for a probe
logic                core_prb_ready   = 1'b1;

// ----------------------------------------------------------------------------
// Functional outputs
// ----------------------------------------------------------------------------

wire                 fab_arb_req_out;
wire                 fab_req_valid;
wire  [2:0]          fab_req_cmd;
wire  [ADDR_W-1:0]   fab_req_addr;
wire  [TAG_W-1:0]    fab_req_tag;
wire  [1:0]          fab_req_agent;
wire  [7:0]          fab_req_attr;
wire                 fab_snp_credit;
wire                 fab_snr_valid;
wire                 fab_snr_hit;
wire                 fab_snr_hitm;
wire                 fab_rsp_out_valid;
wire  [7:0]          fab_rsp_out_id;
wire  [2:0]          fab_rsp_out_code;
wire  [63:0]         fab_rsp_out_data;
wire                 fab_dout_valid;
wire                 fab_dout_snoop;
wire  [TAG_W-1:0]    fab_dout_tag;
wire                 fab_dout_beat;
wire  [DATA_W-1:0]   fab_dout_data;
wire  [CHECK_W-1:0]  fab_dout_check;
wire                 core_req_ready;
wire                 core_req_wb_ready;
wire                 core_prb_valid;
wire                 core_prb_cmd;
wire  [ADDR_W-1:0]   core_prb_addr;
wire  [3:0]          core_prb_id;
wire                 core_prs_ready;
wire                 core_rd_valid;
wire                 core_rd_beat;
wire  [1:0]          core_rd_core;
wire  [4:0]          core_rd_id;
wire  [1:0]          core_rd_state;
wire                 core_rd_error;
wire  [DATA_W-1:0]   core_rd_data;
wire                 core_wd_ready;
