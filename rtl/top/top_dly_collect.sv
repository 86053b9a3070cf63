// -----------------------------------------------------------------------------
// top_dly_collect.sv : delay mailboxes, west chain and permission control
// -----------------------------------------------------------------------------

module top_dly_collect
  import swe_pkg::*;
(
  input  logic                          core_clk,
  input  logic [SLICES-1:0]             rst_n,
  input  logic [SLICES-1:0]             slice_dly_valid,
  input  logic [SLICES-1:0]             slice_dly_last,
  input  logic [SLICES-1:0][DLY_W-1:0]  slice_dly_data,
  output logic [SLICES-1:0]             slice_dly_ready,
  input  logic [SLICES-1:0]             slice_start,
  output logic                          all_last,
  output logic                          dly_valid,
  input  logic                          dly_ready,
  output logic [2:0]                    dly_slice,
  output logic                          dly_last,
  output logic [DLY_W-1:0]              dly_data
);

  // ===========================================================================
  // Sizes
  // ===========================================================================

  // A permission shows in the worst mailbox count nine cycles after it
  // leaves the grant register: two broadcast stages, three cycles through the
  // slice, the mailbox write and three stages of the maximum tree.
  localparam int DEPTH   = 4;
  localparam int PTR_W   = 2;
  localparam int COUNT_W = 3;
  localparam int WINDOW  = 9;
  localparam int CENTRE  = SLICES / 2 - 1;

  // ===========================================================================
  // Input registers and mailboxes
  // ===========================================================================

  logic [SLICES-1:0]              in_valid;
  logic [SLICES-1:0]              in_last;
  logic [SLICES-1:0][DLY_W-1:0]   in_data;
  logic [SLICES-1:0][COUNT_W-1:0] count;
  logic [SLICES-1:0]              head_last;
  logic [SLICES-1:0][DLY_W-1:0]   head_data;
  logic [SLICES-1:0]              pop;

  for (genvar k = 0; k < SLICES; k++) begin : g_mailbox
    logic [DEPTH-1:0]            entry_last;
    logic [DEPTH-1:0][DLY_W-1:0] entry_data;
    logic [PTR_W-1:0]            write_ptr;
    logic [PTR_W-1:0]            read_ptr;

    always_ff @(posedge core_clk) begin
      if (!rst_n[k]) begin
        in_valid[k] <= 1'b0;
      end else begin
        in_valid[k] <= slice_dly_valid[k];
      end
    end

    always_ff @(posedge core_clk) begin
      in_last[k] <= slice_dly_last[k];
      in_data[k] <= slice_dly_data[k];
    end

    always_ff @(posedge core_clk) begin
      if (in_valid[k]) begin
        entry_last[write_ptr] <= in_last[k];
        entry_data[write_ptr] <= in_data[k];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n[k]) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count[k]  <= '0;
      end else begin
        if (in_valid[k]) begin
          write_ptr <= write_ptr + PTR_W'(1);
        end
        if (pop[k]) begin
          read_ptr <= read_ptr + PTR_W'(1);
        end
        count[k] <= count[k] + COUNT_W'(in_valid[k]) - COUNT_W'(pop[k]);
      end
    end

    assign head_last[k] = entry_last[read_ptr];
    assign head_data[k] = entry_data[read_ptr];

    // Permissions reserve a place for every delay that can arrive
    always @(posedge core_clk) begin
      if (rst_n[k]) begin
        assert (!(in_valid[k] & (count[k] == COUNT_W'(DEPTH)))) else $error("delay mailbox %0d overflow", k);
      end
    end
  end

  // ===========================================================================
  // West chain
  // ===========================================================================

  function automatic logic index_fixed(int stage, int bit_index);
    index_fixed = 1'b1;
    for (int index = stage; index < SLICES; index++) begin
      if (((index >> bit_index) & 1) != ((stage >> bit_index) & 1)) begin
        index_fixed = 1'b0;
      end
    end
  endfunction

  // A stage takes a word only while it is empty, so every decision uses the
  // neighbours' registered state and no ready path runs along the block.
  // Words from the east go first, and the stage's own mailbox fills a gap.
  logic [SLICES-1:0]            stage_valid;
  logic [SLICES-1:0][2:0]       stage_slice;
  logic [SLICES-1:0]            stage_last;
  logic [SLICES-1:0][DLY_W-1:0] stage_data;
  logic [SLICES-1:0]            stage_leave;
  logic [SLICES-1:0]            from_east;

  assign stage_leave[0] = stage_valid[0] & dly_ready;

  for (genvar k = 1; k < SLICES; k++) begin : g_leave
    assign stage_leave[k] = stage_valid[k] & !stage_valid[k-1];
  end

  for (genvar k = 0; k < SLICES - 1; k++) begin : g_east
    assign from_east[k] = !stage_valid[k] & stage_valid[k+1];
  end

  assign from_east[SLICES-1] = 1'b0;

  for (genvar k = 0; k < SLICES; k++) begin : g_stage
    assign pop[k] = !stage_valid[k] & !from_east[k] & (count[k] != '0);

    always_ff @(posedge core_clk) begin
      if (!rst_n[k]) begin
        stage_valid[k] <= 1'b0;
      end else if (stage_valid[k]) begin
        stage_valid[k] <= !stage_leave[k];
      end else begin
        stage_valid[k] <= from_east[k] | pop[k];
      end
    end

    if (k < SLICES - 1) begin : g_through
      always_ff @(posedge core_clk) begin
        if (from_east[k]) begin
          stage_last[k] <= stage_last[k+1];
          stage_data[k] <= stage_data[k+1];
        end else if (pop[k]) begin
          stage_last[k] <= head_last[k];
          stage_data[k] <= head_data[k];
        end
      end
    end else begin : g_end
      always_ff @(posedge core_clk) begin
        if (pop[k]) begin
          stage_last[k] <= head_last[k];
          stage_data[k] <= head_data[k];
        end
      end
    end

    // A stage holds only the slice indices from its own to the last, so the
    // index bits that all of those share are constants, not registers.
    // Synthesis would fold them anyway, and the RTL then names the same
    // registers as the netlist.
    localparam logic [2:0] INDEX = 3'(k);

    for (genvar b = 0; b < 3; b++) begin : g_index
      if (index_fixed(k, b)) begin : g_fixed
        assign stage_slice[k][b] = INDEX[b];
      end else begin : g_held
        always_ff @(posedge core_clk) begin
          if (from_east[k]) begin
            stage_slice[k][b] <= stage_slice[k+1][b];
          end else if (pop[k]) begin
            stage_slice[k][b] <= INDEX[b];
          end
        end
      end
    end
  end

  assign dly_valid = stage_valid[0];
  assign dly_slice = stage_slice[0];
  assign dly_last  = stage_last[0];
  assign dly_data  = stage_data[0];

  // ===========================================================================
  // Worst mailbox count
  // ===========================================================================

  logic [3:0][COUNT_W-1:0] pair_count;
  logic [1:0][COUNT_W-1:0] quad_count;
  logic [COUNT_W-1:0]      worst_count;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    always_ff @(posedge core_clk) begin
      if (!rst_n[2*p]) begin
        pair_count[p] <= '0;
      end else if (count[2*p] > count[2*p+1]) begin
        pair_count[p] <= count[2*p];
      end else begin
        pair_count[p] <= count[2*p+1];
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad
    always_ff @(posedge core_clk) begin
      if (!rst_n[4*q+1]) begin
        quad_count[q] <= '0;
      end else if (pair_count[2*q] > pair_count[2*q+1]) begin
        quad_count[q] <= pair_count[2*q];
      end else begin
        quad_count[q] <= pair_count[2*q+1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n[CENTRE]) begin
      worst_count <= '0;
    end else if (quad_count[0] > quad_count[1]) begin
      worst_count <= quad_count[0];
    end else begin
      worst_count <= quad_count[1];
    end
  end

  // ===========================================================================
  // Permission grant
  // ===========================================================================

  // Pending counts the grants of the last WINDOW cycles, which the worst
  // count does not show yet. A grant is given only if the worst mailbox still
  // has room for it after all of them have arrived.
  logic                grant;
  logic                grant_next;
  logic [WINDOW-2:0]   grant_history;
  logic [COUNT_W:0]    pending;
  logic [COUNT_W:0]    pending_next;
  logic [SLICES-1:0]   grant_copy;

  assign grant_next   = ({1'b0, worst_count} + pending) < (COUNT_W + 1)'(DEPTH);
  assign pending_next = pending + (COUNT_W + 1)'(grant_next) - (COUNT_W + 1)'(grant_history[WINDOW-2]);

  always_ff @(posedge core_clk) begin
    if (!rst_n[CENTRE]) begin
      grant         <= 1'b0;
      grant_history <= '0;
      pending       <= '0;
    end else begin
      grant         <= grant_next;
      grant_history <= {grant_history[WINDOW-3:0], grant};
      pending       <= pending_next;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_ready
    always_ff @(posedge core_clk) begin
      if (!rst_n[k]) begin
        grant_copy[k]      <= 1'b0;
        slice_dly_ready[k] <= 1'b0;
      end else begin
        grant_copy[k]      <= grant;
        slice_dly_ready[k] <= grant_copy[k];
      end
    end
  end

  // ===========================================================================
  // Last delay flags
  // ===========================================================================

  logic [SLICES-1:0] start_seen;
  logic [SLICES-1:0] last_seen;
  logic [3:0]        pair_last;
  logic [1:0]        quad_last;

  for (genvar k = 0; k < SLICES; k++) begin : g_last
    always_ff @(posedge core_clk) begin
      if (!rst_n[k]) begin
        start_seen[k] <= 1'b0;
        last_seen[k]  <= 1'b0;
      end else begin
        start_seen[k] <= slice_start[k];
        last_seen[k]  <= (last_seen[k] & !start_seen[k]) | (in_valid[k] & in_last[k]);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair_last
    always_ff @(posedge core_clk) begin
      if (!rst_n[2*p]) begin
        pair_last[p] <= 1'b0;
      end else begin
        pair_last[p] <= last_seen[2*p] & last_seen[2*p+1];
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad_last
    always_ff @(posedge core_clk) begin
      if (!rst_n[4*q+1]) begin
        quad_last[q] <= 1'b0;
      end else begin
        quad_last[q] <= pair_last[2*q] & pair_last[2*q+1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n[CENTRE]) begin
      all_last <= 1'b0;
    end else begin
      all_last <= quad_last[0] & quad_last[1];
    end
  end

endmodule
