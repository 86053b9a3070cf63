// -----------------------------------------------------------------------------
// slice_acor.sv : lag-one products against the previous frame
// -----------------------------------------------------------------------------

module slice_acor
  import swe_pkg::*;
(
  input  logic                     fe_clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     sample_valid,
  input  logic [SAMPLE_W-1:0]      sample_data,
  input  logic                     sample_odd,
  input  logic [ADDR_W-1:0]        sample_word,
  input  logic [2:0]               sample_line,
  input  logic [6:0]               sample_depth,
  input  logic                     sample_first_frame,
  output logic                     prod_valid,
  output logic signed [PROD_W-1:0] prod_i,
  output logic signed [PROD_W-1:0] prod_q,
  output logic [2:0]               prod_line,
  output logic [6:0]               prod_depth
);

  // ===========================================================================
  // Previous-frame memory
  // ===========================================================================

  // Even slots read the word, odd slots write both new samples back
  logic                  prev_ce;
  logic                  prev_we;
  logic [SAMPLE_W-1:0]   even_sample;
  logic [2*SAMPLE_W-1:0] prev_wdata;
  logic [2*SAMPLE_W-1:0] prev_rdata;

  assign prev_ce    = sample_valid;
  assign prev_we    = sample_valid & sample_odd;
  assign prev_wdata = {sample_data, even_sample};

  always_ff @(posedge fe_clk) begin
    if (sample_valid && !sample_odd) begin
      even_sample <= sample_data;
    end
  end

  sram_256x64 u_prev_ram (
    .clk   (fe_clk),
    .ce    (prev_ce),
    .we    (prev_we),
    .addr  (sample_word),
    .wdata (prev_wdata),
    .rdata (prev_rdata)
  );

  // ===========================================================================
  // Read stage
  // ===========================================================================

  logic                read_valid;
  logic [SAMPLE_W-1:0] read_x;
  logic                read_odd;
  logic [2:0]          read_line;
  logic [6:0]          read_depth;
  logic                read_first_frame;
  logic [SAMPLE_W-1:0] odd_previous;
  logic [SAMPLE_W-1:0] previous;

  always_ff @(posedge fe_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sample_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    read_x           <= sample_data;
    read_odd         <= sample_odd;
    read_line        <= sample_line;
    read_depth       <= sample_depth;
    read_first_frame <= sample_first_frame;
  end

  // Read data is valid only in the cycle after the even slot's read, and the
  // odd slot can come many cycles later, so its half is kept here.
  always_ff @(posedge fe_clk) begin
    if (read_valid && !read_odd) begin
      odd_previous <= prev_rdata[2*SAMPLE_W-1:SAMPLE_W];
    end
  end

  assign previous = read_odd ? odd_previous : prev_rdata[SAMPLE_W-1:0];

  // ===========================================================================
  // Operand stage
  // ===========================================================================

  logic                   oper_valid;
  logic signed [IQ_W-1:0] oper_x_i;
  logic signed [IQ_W-1:0] oper_x_q;
  logic signed [IQ_W-1:0] oper_y_i;
  logic signed [IQ_W-1:0] oper_y_q;
  logic [2:0]             oper_line;
  logic [6:0]             oper_depth;

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      oper_valid <= 1'b0;
    end else begin
      oper_valid <= read_valid;
    end
  end

  // Frame 0 has no predecessor, so its products are forced to zero here
  always_ff @(posedge fe_clk) begin
    oper_x_i   <= read_x[SAMPLE_W-1:IQ_W];
    oper_x_q   <= read_x[IQ_W-1:0];
    oper_y_i   <= read_first_frame ? '0 : previous[SAMPLE_W-1:IQ_W];
    oper_y_q   <= read_first_frame ? '0 : previous[IQ_W-1:0];
    oper_line  <= read_line;
    oper_depth <= read_depth;
  end

  // ===========================================================================
  // Partial product stage
  // ===========================================================================

  // Each 16x16 product is taken as two 16x8 halves of y, added in the sum
  // stage, because a whole product does not fit one cycle at the slow corner.
  localparam int HALF_W = IQ_W / 2;
  localparam int PART_W = IQ_W + HALF_W + 1;

  logic                     mult_valid;
  logic signed [PART_W-1:0] part_ii_high;
  logic signed [PART_W-1:0] part_ii_low;
  logic signed [PART_W-1:0] part_qq_high;
  logic signed [PART_W-1:0] part_qq_low;
  logic signed [PART_W-1:0] part_qi_high;
  logic signed [PART_W-1:0] part_qi_low;
  logic signed [PART_W-1:0] part_iq_high;
  logic signed [PART_W-1:0] part_iq_low;
  logic [2:0]               mult_line;
  logic [6:0]               mult_depth;

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      mult_valid <= 1'b0;
    end else begin
      mult_valid <= oper_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    part_ii_high <= PART_W'(oper_x_i * $signed(oper_y_i[IQ_W-1:HALF_W]));
    part_ii_low  <= PART_W'(oper_x_i * $signed({1'b0, oper_y_i[HALF_W-1:0]}));
    part_qq_high <= PART_W'(oper_x_q * $signed(oper_y_q[IQ_W-1:HALF_W]));
    part_qq_low  <= PART_W'(oper_x_q * $signed({1'b0, oper_y_q[HALF_W-1:0]}));
    part_qi_high <= PART_W'(oper_x_q * $signed(oper_y_i[IQ_W-1:HALF_W]));
    part_qi_low  <= PART_W'(oper_x_q * $signed({1'b0, oper_y_i[HALF_W-1:0]}));
    part_iq_high <= PART_W'(oper_x_i * $signed(oper_y_q[IQ_W-1:HALF_W]));
    part_iq_low  <= PART_W'(oper_x_i * $signed({1'b0, oper_y_q[HALF_W-1:0]}));
    mult_line    <= oper_line;
    mult_depth   <= oper_depth;
  end

  // ===========================================================================
  // Sum stage
  // ===========================================================================

  logic signed [PROD_W-1:0] sum_i_high;
  logic signed [PROD_W-1:0] sum_q_high;

  assign sum_i_high = PROD_W'(part_ii_high) + PROD_W'(part_qq_high);
  assign sum_q_high = PROD_W'(part_qi_high) - PROD_W'(part_iq_high);

  always_ff @(posedge fe_clk) begin
    if (!rst_n || start) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= mult_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    prod_i     <= (sum_i_high <<< HALF_W) + PROD_W'(part_ii_low) + PROD_W'(part_qq_low);
    prod_q     <= (sum_q_high <<< HALF_W) + PROD_W'(part_qi_low) - PROD_W'(part_iq_low);
    prod_line  <= mult_line;
    prod_depth <= mult_depth;
  end

endmodule
