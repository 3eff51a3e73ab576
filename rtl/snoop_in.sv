// ----------------------------------------------------------------------------
// snoop_in.sv
// Inbound pin register, snoop FIFO words and markers
// ----------------------------------------------------------------------------

module snoop_in
  import kamacite_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                fence,

  // Inbound pins
  input  logic                fab_snp_valid,
  input  logic [2:0]          fab_snp_cmd,
  input  logic [ADDR_W-1:0]   fab_snp_addr,
  input  logic [7:0]          fab_snp_id,
  input  logic [15:0]         fab_snp_data,

  // Stamp
  input  logic [STAMP_W-1:0]  stamp,
  output logic [STAMP_W-1:0]  stamp_clear,

  // Place in the result queue
  output logic                alloc_valid,
  output logic [SEQ_W-1:0]    alloc_seq,
  output logic [ADDR_W-1:0]   alloc_addr,
  output logic                alloc_own,
  output logic [STAMP_W-1:0]  alloc_stamp,
  output logic                alloc_wait,
  output logic                alloc_stage,
  input  logic                staged_valid,
  input  snoop_word_t         staged_word,
  output logic                staged_pop,

  // Snoop FIFO
  output logic                snpq_push,
  output snoop_word_t         snpq_data,
  input  logic                snpq_full,

  // Released write slots
  input  logic [WB_SLOTS-1:0] slot_release,

  // Inbound snoop in the pin register, for the writeback gate
  output logic                pin_snoop,
  output logic [ADDR_W-7:0]   pin_line,

  // Configuration packet
  output logic                packet_valid,
  output logic                packet_write,
  output logic [6:0]          packet_register,
  output logic [1:0]          packet_lane,
  output logic [15:0]         packet_data,
  output logic [7:0]          packet_id,
  output logic                inbound_add
);

  // --------------------------------------------------------------------------
  // Pin register and sequence number
  // --------------------------------------------------------------------------

  logic              pin_valid;
  logic [2:0]        pin_cmd;
  logic [ADDR_W-1:0] pin_addr;
  logic [SEQ_W-1:0]  seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      seq_q     <= '0;
    end else begin
      pin_valid <= fab_snp_valid;
      if (pin_valid) begin
        seq_q <= seq_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pin_cmd     <= fab_snp_cmd;
    pin_addr    <= fab_snp_addr;
    packet_id   <= fab_snp_id;
    packet_data <= fab_snp_data;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic cacheable;
  logic snoop;
  logic direct;

  assign cacheable       = (pin_cmd == FAB_READ_LINE) | (pin_cmd == FAB_READ_OWN) | (pin_cmd == FAB_INVALIDATE);
  assign snoop           = pin_valid & cacheable & ~fence;
  assign pin_snoop       = pin_valid & cacheable;
  assign pin_line        = pin_addr[ADDR_W-1:6];
  assign inbound_add     = pin_valid;

  assign packet_valid    = pin_valid & ((pin_cmd == FAB_UC_READ) | (pin_cmd == FAB_UC_WRITE)) & (&pin_addr[ADDR_W-1:16]);
  assign packet_write    = pin_cmd == FAB_UC_WRITE;
  assign packet_register = pin_addr[9:3];
  assign packet_lane     = pin_addr[2:1];

  assign alloc_valid = pin_valid;
  assign alloc_seq   = seq_q;
  assign alloc_addr  = pin_addr;
  assign alloc_own   = pin_cmd != FAB_READ_LINE;
  assign alloc_stamp = stamp;
  assign alloc_wait  = snoop;
  assign alloc_stage = snoop & ~direct;

  // --------------------------------------------------------------------------
  // Snoop push
  // --------------------------------------------------------------------------

  // A snoop goes straight into the FIFO unless older snoops are still staged
  // or the FIFO is full. Then it is staged in its result place, with the
  // stamp of this clock.
  logic snoop_push;

  assign direct     = snoop & ~staged_valid & ~snpq_full;
  assign staged_pop = ~fence & ~snpq_full & staged_valid;
  assign snoop_push = direct | staged_pop;

  // --------------------------------------------------------------------------
  // Markers
  // --------------------------------------------------------------------------

  // The ordered read slots are the read part of the stamp. Released write
  // slots gather in a mask. A marker carries both and clears their stamp
  // bits. It waits while a snoop is staged, because that snoop's stamp was
  // formed before the marker.
  logic                marker;
  logic                marker_q;
  logic [WB_SLOTS-1:0] released;
  logic [STAMP_W-1:0]  marker_mask;

  assign marker_mask = {released, stamp[31:0]};

  // Markers are written at most every other clock. The compare stage spends
  // a core clock on every word, and a snoop needs two, so a marker in every
  // free clock would let a backlog of snoops build up in the snoop FIFO.
  assign marker = ~fence & ~snpq_full & ~snoop_push & ~staged_valid & ~marker_q & (|marker_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_q <= 1'b0;
    end else begin
      marker_q <= marker;
    end
  end

  // Slots of the old session are not released: the core side freed them in
  // its reset
  always_ff @(posedge clk) begin
    if (rst || fence) begin
      released <= '0;
    end else begin
      released <= (marker ? '0 : released) | slot_release;
    end
  end

  assign stamp_clear = marker ? marker_mask : '0;

  // --------------------------------------------------------------------------
  // Snoop FIFO word
  // --------------------------------------------------------------------------

  assign snpq_push = snoop_push | marker;

  always_comb begin
    if (staged_pop) begin
      snpq_data = staged_word;
    end else if (direct) begin
      snpq_data.marker = 1'b0;
      snpq_data.seq    = seq_q;
      snpq_data.own    = alloc_own;
      snpq_data.addr   = pin_addr;
      snpq_data.stamp  = stamp;
    end else begin
      snpq_data.marker = 1'b1;
      snpq_data.seq    = '0;
      snpq_data.own    = 1'b0;
      snpq_data.addr   = '0;
      snpq_data.stamp  = marker_mask;
    end
  end

endmodule
