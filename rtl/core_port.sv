// ----------------------------------------------------------------------------
// core_port.sv
// Core pin registers, slot reservations and ready
// ----------------------------------------------------------------------------

module core_port
  import kamacite_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  // Core request
  input  logic                     core_req_valid,
  output logic                     core_req_ready,
  output logic                     core_req_wb_ready,
  input  logic [1:0]               core_req_cmd,
  input  logic [ADDR_W-1:0]        core_req_addr,
  input  logic [7:0]               core_req_attr,
  input  logic [1:0]               core_req_core,
  input  logic [4:0]               core_req_id,

  // Core probe and probe response
  output logic                     core_prb_valid,
  input  logic                     core_prb_ready,
  output logic                     core_prb_cmd,
  output logic [ADDR_W-1:0]        core_prb_addr,
  output logic [PROBE_W-1:0]       core_prb_id,
  input  logic                     core_prs_valid,
  output logic                     core_prs_ready,
  input  logic [1:0]               core_prs_result,
  input  logic [PROBE_W-1:0]       core_prs_id,

  // Core read and write data
  output logic                     core_rd_valid,
  output logic                     core_rd_beat,
  output logic [1:0]               core_rd_core,
  output logic [4:0]               core_rd_id,
  output logic [1:0]               core_rd_state,
  output logic                     core_rd_error,
  output logic [DATA_W-1:0]        core_rd_data,
  input  logic                     core_wd_valid,
  output logic                     core_wd_ready,
  input  logic                     core_wd_kind,
  input  logic                     core_wd_beat,
  input  logic [DATA_W-1:0]        core_wd_data,

  // Request pin register and its reservations
  output logic                     req_valid,
  output logic [1:0]               req_cmd,
  output logic [ADDR_W-1:0]        req_addr,
  output logic [7:0]               req_attr,
  output logic [1:0]               req_core,
  output logic [4:0]               req_id,
  output logic                     req_read_live,
  output logic                     req_write_live,
  output logic [SLOT_W-1:0]        req_read_slot,
  output logic [SLOT_W-1:0]        req_write_slot,
  output logic                     req_wb,
  output logic [LINE_W-1:0]        req_line,
  input  logic [SLOT_W-1:0]        read_next,
  input  logic [SLOT_W-1:0]        write_next,
  input  logic                     read_ok,
  input  logic                     write_ok,
  input  logic [3:0]               reqq_used,
  input  logic                     keep_hold,
  input  logic [5:0]               wb_owed,

  // Probe register
  input  logic                     probe_load,
  input  logic                     probe_load_own,
  input  logic [ADDR_W-1:0]        probe_load_addr,
  input  logic [PROBE_W-1:0]       probe_load_id,
  input  logic                     probe_show,
  output logic                     probe_taken,

  // Probe response register
  output logic                     prs_valid,
  output logic [1:0]               prs_result,
  output logic [PROBE_W-1:0]       prs_id,

  // Read data register loads
  input  logic                     rd_load,
  input  logic                     rd_beat,
  input  logic [1:0]               rd_core,
  input  logic [4:0]               rd_id,
  input  logic [1:0]               rd_state,
  input  logic                     rd_error,
  input  logic [DATA_W-1:0]        rd_data,

  // Write data register
  input  logic                     wd_block,
  output logic                     wd_valid,
  output logic                     wd_kind,
  output logic                     wd_beat,
  output logic [DATA_W-1:0]        wd_data,

  output logic                     busy
);

  // --------------------------------------------------------------------------
  // Request pin register
  // --------------------------------------------------------------------------

  // A writeback is taken on its own ready, every other command on
  // core_req_ready
  logic req_taken;

  assign req_taken = (core_req_cmd == CORE_WRITEBACK) ? core_req_wb_ready : core_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid      <= 1'b0;
      req_read_live  <= 1'b0;
      req_write_live <= 1'b0;
    end else begin
      req_valid      <= core_req_valid && req_taken;
      req_read_live  <= core_req_ready;
      req_write_live <= core_req_wb_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_cmd  <= core_req_cmd;
    req_addr <= core_req_addr;
    req_attr <= core_req_attr;
    req_core <= core_req_core;
    req_id   <= core_req_id;
  end

  // Each reservation moves into the pin register at every edge at which a
  // request of its kind may be captured, before the command is known
  always_ff @(posedge clk) begin
    if (core_req_ready) begin
      req_read_slot <= read_next;
    end
    if (core_req_wb_ready) begin
      req_write_slot <= write_next;
    end
  end

  assign req_wb   = req_valid && (req_cmd == CORE_WRITEBACK);
  assign req_line = req_addr[ADDR_W-1:6];
  assign busy     = req_valid;

  // --------------------------------------------------------------------------
  // Request ready
  // --------------------------------------------------------------------------

  // The readies are registers, so when they are loaded two captures are
  // still open: the one that the present readies admit at the next edge and
  // the one that the new readies admit after it. One edge captures one
  // request at most. The request FIFO, as this side sees it, must hold both
  // and the request in the pin register.
  logic [4:0] reqq_need;
  logic       reqq_room;
  logic       req_open;

  assign reqq_need = {1'b0, reqq_used} + 5'(req_valid) + 5'(core_req_ready || core_req_wb_ready);
  assign reqq_room = reqq_need < 5'd8;
  assign req_open  = !flush && !keep_hold && reqq_room;

  // At most WB_SLOTS - 2 accepted writebacks owe their line, counting the
  // same two open captures. The cluster may hold a writeback's line until
  // it is probed, so after a fabric reset two write slots are then always
  // free or hold a line that goes out without the cluster, and the lines
  // kept over the reset get write slots in turn while no probe is sent.
  logic [6:0] wb_need;
  logic       wb_room;

  assign wb_need = {1'b0, wb_owed} + 7'(req_wb) + 7'(core_req_wb_ready) + 7'd1;
  assign wb_room = wb_need <= 7'(WB_SLOTS - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_req_ready    <= 1'b0;
      core_req_wb_ready <= 1'b0;
    end else begin
      core_req_ready    <= req_open && read_ok;
      core_req_wb_ready <= req_open && write_ok && wb_room;
    end
  end

  // --------------------------------------------------------------------------
  // Probe register
  // --------------------------------------------------------------------------

  logic probe_shown;
  logic probe_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_prb_valid <= 1'b0;
      probe_shown    <= 1'b0;
      probe_ready_q  <= 1'b0;
    end else begin
      core_prb_valid <= probe_show;
      probe_shown    <= core_prb_valid;
      probe_ready_q  <= core_prb_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_load) begin
      core_prb_cmd  <= probe_load_own;
      core_prb_addr <= probe_load_addr;
      core_prb_id   <= probe_load_id;
    end
  end

  // Acceptance at the previous edge
  assign probe_taken = probe_shown && probe_ready_q;

  // --------------------------------------------------------------------------
  // Probe response register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      core_prs_ready <= 1'b0;
      prs_valid      <= 1'b0;
    end else begin
      core_prs_ready <= 1'b1;
      prs_valid      <= core_prs_valid && core_prs_ready;
    end
  end

  always_ff @(posedge clk) begin
    prs_result <= core_prs_result;
    prs_id     <= core_prs_id;
  end

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      core_rd_valid <= 1'b0;
    end else begin
      core_rd_valid <= rd_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      core_rd_beat  <= rd_beat;
      core_rd_core  <= rd_core;
      core_rd_id    <= rd_id;
      core_rd_state <= rd_state;
      core_rd_error <= rd_error;
      core_rd_data  <= rd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write data register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      core_wd_ready <= 1'b0;
      wd_valid      <= 1'b0;
    end else begin
      core_wd_ready <= !wd_block;
      wd_valid      <= core_wd_valid && core_wd_ready;
    end
  end

  always_ff @(posedge clk) begin
    wd_kind <= core_wd_kind;
    wd_beat <= core_wd_beat;
    wd_data <= core_wd_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!req_valid || (req_cmd == CORE_WRITEBACK ? req_write_live : req_read_live))
        else $error("core_port: request captured without its reservation");
    end
  end

endmodule
