// ============================================================================
// fit_row_max.sv : row maxima of one histogram
// ============================================================================

module fit_row_max #(
  parameter int ANGLE_BINS = ilion_pkg::ANGLE_BINS_DEFAULT
) (
  input  logic [ANGLE_BINS*32*6-1:0] counts,
  output logic [ANGLE_BINS*6-1:0]    row_value,
  output logic [ANGLE_BINS*5-1:0]    row_bin
);

  localparam int BINS = 32;

  // The maximum is found two bits at a time from the top. A bin stays a
  // candidate while its bits so far equal the largest among the candidates,
  // so the survivors are the bins at the maximum, and the lowest one is
  // taken. This is far smaller than a compare tree and about as deep.
  for (genvar row = 0; row < ANGLE_BINS; row++) begin : g_row
    always_comb begin
      logic [BINS-1:0] alive;
      logic [BINS-1:0] high;
      logic [BINS-1:0] low;
      logic            any_high;
      logic            any_both;
      logic            any_low;
      logic [5:0]      value;
      logic [4:0]      first;

      alive = '1;
      for (int digit = 2; digit >= 0; digit--) begin
        for (int bin = 0; bin < BINS; bin++) begin
          high[bin] = counts[(row*BINS+bin)*6 + 2*digit + 1];
          low[bin]  = counts[(row*BINS+bin)*6 + 2*digit];
        end

        any_high = |(alive & high);
        any_both = |(alive & high & low);
        any_low  = |(alive & low);

        value[2*digit+1] = any_high;
        value[2*digit]   = any_high ? any_both : any_low;
        alive = alive & ~(high ^ {BINS{value[2*digit+1]}}) & ~(low ^ {BINS{value[2*digit]}});
      end

      first = '0;
      for (int bin = BINS - 1; bin >= 0; bin--) begin
        if (alive[bin]) begin
          first = 5'(bin);
        end
      end

      row_value[6*row +: 6] = value;
      row_bin[5*row +: 5]   = first;
    end
  end

endmodule
