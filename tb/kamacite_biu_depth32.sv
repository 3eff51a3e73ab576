// ----------------------------------------------------------------------------
// kamacite_biu_depth32.sv
// The unit at REQ_QUEUE_DEPTH 32 for the depth-32 bench
// ----------------------------------------------------------------------------

module kamacite_biu_depth32
  import kamacite_pkg::*;
(
  // Clocks, resets and test
  input  logic                 core_clk,
  input  logic                 fab_clk,
  input  logic                 scan_clk,
  input  logic                 core_rst_n,
  input  logic                 fab_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  // Fabric arbitration
  input  logic [1:0]           fab_arb_id,
  input  logic [3:0]           fab_arb_req_in,
  input  logic                 fab_arb_pri_in,
  output logic                 fab_arb_req_out,

  // Fabric request out
  output logic                 fab_req_valid,
  output logic [2:0]           fab_req_cmd,
  output logic [ADDR_W-1:0]    fab_req_addr,
  output logic [TAG_W-1:0]     fab_req_tag,
  output logic [1:0]           fab_req_agent,
  output logic [7:0]           fab_req_attr,

  // Fabric inbound request
  input  logic                 fab_snp_valid,
  input  logic [2:0]           fab_snp_cmd,
  input  logic [ADDR_W-1:0]    fab_snp_addr,
  input  logic [7:0]           fab_snp_id,
  input  logic [15:0]          fab_snp_data,
  output logic                 fab_snp_credit,

  // Fabric snoop result
  output logic                 fab_snr_valid,
  output logic                 fab_snr_hit,
  output logic                 fab_snr_hitm,

  // Fabric response in
  input  logic                 fab_rsp_in_valid,
  input  logic [2:0]           fab_rsp_in_code,
  input  logic [TAG_W-1:0]     fab_rsp_in_tag,
  input  logic                 fab_rsp_in_excl,

  // Fabric response out
  output logic                 fab_rsp_out_valid,
  output logic [7:0]           fab_rsp_out_id,
  output logic [2:0]           fab_rsp_out_code,
  output logic [63:0]          fab_rsp_out_data,

  // Fabric data in
  input  logic                 fab_din_valid,
  input  logic [TAG_W-1:0]     fab_din_tag,
  input  logic                 fab_din_beat,
  input  logic [DATA_W-1:0]    fab_din_data,
  input  logic [CHECK_W-1:0]   fab_din_check,

  // Fabric data out
  output logic                 fab_dout_valid,
  output logic                 fab_dout_snoop,
  output logic [TAG_W-1:0]     fab_dout_tag,
  output logic                 fab_dout_beat,
  output logic [DATA_W-1:0]    fab_dout_data,
  output logic [CHECK_W-1:0]   fab_dout_check,

  // Core request
  input  logic                 core_req_valid,
  output logic                 core_req_ready,
  output logic                 core_req_wb_ready,
  input  logic [1:0]           core_req_cmd,
  input  logic [ADDR_W-1:0]    core_req_addr,
  input  logic [7:0]           core_req_attr,
  input  logic [1:0]           core_req_core,
  input  logic [4:0]           core_req_id,

  // Core probe
  output logic                 core_prb_valid,
  input  logic                 core_prb_ready,
  output logic                 core_prb_cmd,
  output logic [ADDR_W-1:0]    core_prb_addr,
  output logic [3:0]           core_prb_id,

  // Core probe response
  input  logic                 core_prs_valid,
  output logic                 core_prs_ready,
  input  logic [1:0]           core_prs_result,
  input  logic [3:0]           core_prs_id,

  // Core read data
  output logic                 core_rd_valid,
  output logic                 core_rd_beat,
  output logic [1:0]           core_rd_core,
  output logic [4:0]           core_rd_id,
  output logic [1:0]           core_rd_state,
  output logic                 core_rd_error,
  output logic [DATA_W-1:0]    core_rd_data,

  // Core write data
  input  logic                 core_wd_valid,
  output logic                 core_wd_ready,
  input  logic                 core_wd_kind,
  input  logic                 core_wd_beat,
  input  logic [DATA_W-1:0]    core_wd_data
);

  kamacite_biu #(
    .REQ_QUEUE_DEPTH (32)
  ) u_biu (
    .*
  );

endmodule
