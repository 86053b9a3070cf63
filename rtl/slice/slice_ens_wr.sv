// -----------------------------------------------------------------------------
// slice_ens_wr.sv : displacement queue and ensemble macro writes
// -----------------------------------------------------------------------------

module slice_ens_wr
  import swe_pkg::*;
(
  input  logic                        fe_clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        disp_valid,
  input  logic signed [PHASE_W-1:0]   disp_phase,
  input  logic [MAG_W-1:0]            disp_magnitude,
  input  logic [EXP_W-1:0]            disp_exponent,
  output logic                        load_done,
  output logic [ENS_MACROS-1:0]       ens_ce,
  output logic [ENS_MACROS-1:0]       ens_we,
  output logic [ADDR_W-1:0]           ens_addr,
  output logic [ENS_W-1:0]            ens_wdata,
  input  logic [ENS_MACROS*ENS_W-1:0] ens_rdata
);

  localparam int QUEUE_DEPTH = 2;
  localparam int FIELDS      = ENS_W / PHASE_W;

  // ===========================================================================
  // Displacement queue
  // ===========================================================================

  // The densest completion pattern (two bins in consecutive cycles, each a
  // two-cycle merge) holds one entry at most, so two entries leave a margin.
  // The magnitude and exponent are kept for the change order although the
  // base revision does not read them.
  logic [QUEUE_DEPTH-1:0][PHASE_W-1:0] queue_phase;
  (* keep *) logic [QUEUE_DEPTH-1:0][MAG_W-1:0] queue_magnitude;
  (* keep *) logic [QUEUE_DEPTH-1:0][EXP_W-1:0] queue_exponent;

  logic       queue_head;
  logic       queue_tail;
  logic [1:0] queue_count;
  logic       push;
  logic       pop;

  assign push = disp_valid;

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head ^ pop;
      queue_tail  <= queue_tail ^ push;
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge fe_clk) begin
    if (push) begin
      queue_phase[queue_tail]     <= disp_phase;
      queue_magnitude[queue_tail] <= disp_magnitude;
      queue_exponent[queue_tail]  <= disp_exponent;
    end
  end

  always_ff @(posedge fe_clk) begin
    if (rst_n && !start) begin
      assert (!(push && !pop && queue_count == 2'(QUEUE_DEPTH)));
    end
  end

  // ===========================================================================
  // Head entry
  // ===========================================================================

  // Displacements leave the CORDIC in the same order in every frame, so the
  // pixel and frame of the head follow from a count of the entries taken.
  // Bins of lines 0 and 4 alternate first, then lines 1 to 3 follow in turn.
  logic [6:0]         head_index;
  logic [5:0]         head_frame;
  logic [6:0]         head_pixel;
  logic               head_last;
  logic               head_whole;
  logic [PHASE_W-1:0] head_phase;
  logic [PHASE_W-1:0] write_value;

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      head_index <= '0;
      head_frame  <= '0;
    end else if (pop) begin
      head_index <= (head_index == 7'(PIXELS - 1)) ? 7'd0 : head_index + 7'd1;
      head_frame  <= (head_index == 7'(PIXELS - 1)) ? head_frame + 6'd1 : head_frame;
    end
  end

  always_comb begin
    if (head_index >= 7'(2 * BINS)) begin
      head_pixel = head_index - 7'(BINS);
    end else if (head_index[0]) begin
      head_pixel = 7'(4 * BINS) + 7'(head_index[5:1]);
    end else begin
      head_pixel = 7'(head_index[5:1]);
    end
  end

  assign head_phase = queue_phase[queue_head];
  assign head_last  = (head_frame == 6'(FRAMES - 1)) && (head_index == 7'(PIXELS - 1));
  assign head_whole = head_frame[2:0] == 3'd0;

  // Every displacement reaches the macros through this one selection
  assign write_value = (head_frame == 6'd0) ? PHASE_W'(0) : head_phase;

  // ===========================================================================
  // Macro access
  // ===========================================================================

  // The first frame of a word writes it whole. Later frames read the word and
  // write it back two cycles later with their field replaced. A read is
  // followed by the write of the read before it, so merges issue in pairs.
  logic [ENS_MACROS-1:0] head_select;
  logic                  issue_read;
  logic [2:0]            issue_field;
  logic [PHASE_W-1:0]    issue_value;
  logic                  issue_last;
  logic                  merge_due;
  logic [ENS_MACROS-1:0] merge_select;
  logic [ADDR_W-1:0]     merge_addr;
  logic [2:0]            merge_field;
  logic [PHASE_W-1:0]    merge_value;
  logic                  merge_last;
  logic [ENS_W-1:0]      read_word;
  logic [ENS_W-1:0]      merged_word;

  assign pop         = (queue_count != '0) && !merge_due;
  assign head_select = ENS_MACROS'(1) << head_frame[5:4];

  always_comb begin
    read_word = '0;
    for (int macro = 0; macro < ENS_MACROS; macro++) begin
      read_word = read_word | (ens_rdata[macro*ENS_W +: ENS_W] & {ENS_W{merge_select[macro]}});
    end
  end

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      if (merge_field == 3'(field)) begin
        merged_word[field*PHASE_W +: PHASE_W] = merge_value;
      end else begin
        merged_word[field*PHASE_W +: PHASE_W] = read_word[field*PHASE_W +: PHASE_W];
      end
    end
  end

  // Frame 63 is the last frame of its word, so the final write is a merge
  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      ens_ce    <= '0;
      ens_we    <= '0;
      merge_due <= 1'b0;
      load_done <= 1'b0;
    end else begin
      merge_due <= issue_read;
      load_done <= merge_due & merge_last;
      if (merge_due) begin
        ens_ce <= merge_select;
        ens_we <= merge_select;
      end else if (pop) begin
        ens_ce <= head_select;
        ens_we <= head_whole ? head_select : '0;
      end else begin
        ens_ce <= '0;
        ens_we <= '0;
      end
    end
  end

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      issue_read <= 1'b0;
    end else begin
      issue_read <= pop & !head_whole;
    end
  end

  always_ff @(posedge fe_clk) begin
    if (merge_due) begin
      ens_addr  <= merge_addr;
      ens_wdata <= merged_word;
    end else begin
      ens_addr  <= {head_pixel, head_frame[3]};
      ens_wdata <= ENS_W'(write_value);
    end
  end

  always_ff @(posedge fe_clk) begin
    issue_field  <= head_frame[2:0];
    issue_value  <= write_value;
    issue_last   <= head_last;
    merge_select <= ens_ce;
    merge_addr   <= ens_addr;
    merge_field  <= issue_field;
    merge_value  <= issue_value;
    merge_last   <= issue_last;
  end

endmodule
