// ============================================================================
// road_unit.sv : road addresses, offsets and shared mask
// ============================================================================

module road_unit (
  input  logic                  clk,
  input  logic                  load,
  input  logic [1:0]            slots,
  input  logic [1:0][9:0]       pos,
  input  logic [1:0][7:0]       slope,
  output logic [1:0][23:0][7:0] address,
  output logic [1:0][119:0]     dx,
  output logic [1:0][23:0]      outside,
  output logic [23:0]           shared_mask
);

  logic [1:0][23:0][7:0] address_next;
  logic [1:0][119:0]     dx_next;
  logic [1:0][23:0]      outside_next;
  logic [23:0]           shared_next;

  // ==========================================================================
  // Road position per slot and layer
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic signed [12:0] slope_wide;
    logic signed [12:0] slope_three;
    logic signed [12:0] slope_five;
    logic signed [12:0] group_base [6];
    logic signed [12:0] step       [4];

    assign slope_wide  = {{5{slope[s][7]}}, slope[s]};
    assign slope_three = (slope_wide <<< 1) + slope_wide;
    assign slope_five  = (slope_wide <<< 2) + slope_wide;

    // Road position at layers 0, 4, 8, 12, 16 and 20
    assign group_base[0] = {3'b000, pos[s]};
    assign group_base[1] = group_base[0] + (slope_wide <<< 2);
    assign group_base[2] = group_base[0] + (slope_wide <<< 3);
    assign group_base[3] = group_base[0] + (slope_three <<< 2);
    assign group_base[4] = group_base[0] + (slope_wide <<< 4);
    assign group_base[5] = group_base[0] + (slope_five <<< 2);

    // Offsets within a group, with the half-tube stagger of odd layers
    assign step[0] = '0;
    assign step[1] = slope_wide - 13'sd8;
    assign step[2] = slope_wide <<< 1;
    assign step[3] = slope_three - 13'sd8;

    for (genvar l = 0; l < 24; l++) begin : g_layer
      localparam logic [1:0] ROW = 2'(l % 4);

      logic signed [12:0] u;
      logic               below;
      logic               above;
      logic [5:0]         tube;

      assign u     = group_base[l / 4] + step[l % 4];
      assign below = u[12];
      assign above = !u[12] && (u[11:10] != 2'b00);

      always_comb begin
        if (below) begin
          tube = 6'd0;
        end else if (above) begin
          tube = 6'd63;
        end else begin
          tube = u[9:4];
        end
      end

      assign address_next[s][l]       = {ROW, tube};
      assign outside_next[s][l]       = below || above;
      assign dx_next[s][5*l +: 5]     = (below || above) ? 5'd0 : 5'd8 - {1'b0, u[3:0]};
    end
  end

  // ==========================================================================
  // Shared addresses
  // ==========================================================================

  for (genvar l = 0; l < 24; l++) begin : g_shared
    assign shared_next[l] = (slots == 2'b11) && (address_next[0][l] == address_next[1][l]);
  end

  // ==========================================================================
  // Road register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load) begin
      address     <= address_next;
      dx          <= dx_next;
      outside     <= outside_next;
      shared_mask <= shared_next;
    end
  end

endmodule
