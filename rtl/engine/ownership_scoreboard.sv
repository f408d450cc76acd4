// ============================================================================
// ownership_scoreboard.sv : per-layer owners, stored offsets, shared list
// ============================================================================

module ownership_scoreboard (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  // votes of slot 0 and slot 1
  input  logic         write_valid0,
  input  logic         write_accept0,
  input  logic [4:0]   write_layer0,
  input  logic [4:0]   write_dx0,
  input  logic [2:0]   write_radius0,
  input  logic         write_valid1,
  input  logic         write_accept1,
  input  logic [4:0]   write_layer1,
  input  logic [4:0]   write_dx1,
  input  logic [2:0]   write_radius1,
  input  logic         shared_valid,
  input  logic [4:0]   shared_layer,

  // award loop
  input  logic         award_take,
  input  logic         award_commit,
  input  logic         award_winner,
  output logic         pending_any,
  output logic [23:0]  next_layer,
  output logic [4:0]   next_dx0,
  output logic [2:0]   next_radius0,
  output logic [4:0]   next_dx1,
  output logic [2:0]   next_radius1,

  // final ownership for the segment unit
  output logic [23:0]  owned0,
  output logic [23:0]  owned1,
  output logic [23:0]  won0,
  output logic [23:0]  won1,
  output logic [119:0] stored_dx0,
  output logic [71:0]  stored_radius0,
  output logic [119:0] stored_dx1,
  output logic [71:0]  stored_radius1
);

  localparam int LAYERS = ilion_pkg::LAYERS;

  // ==========================================================================
  // Owner state per layer
  // ==========================================================================

  logic [23:0] accepted0;
  logic [23:0] accepted1;
  logic [23:0] shared;
  logic [23:0] taken;
  logic [23:0] current;
  logic [23:0] awarded;
  logic [23:0] winner;
  logic [23:0] shared_next;
  logic [23:0] taken_next;
  logic [23:0] pending_next;

  always_comb begin
    shared_next = shared;
    taken_next  = taken;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (shared_valid && shared_layer == 5'(layer)) begin
        shared_next[layer] = 1'b1;
      end
    end
    if (award_take) begin
      taken_next = taken | next_layer;
    end
    if (clear) begin
      shared_next = '0;
      taken_next  = '0;
    end
  end

  // The lowest pending layer is kept in a register so that the award path
  // starts from a one-hot select.
  assign pending_next = shared_next & ~taken_next;
  assign pending_any  = |next_layer;

  always_ff @(posedge clk) begin
    if (rst) begin
      shared     <= '0;
      taken      <= '0;
      next_layer <= '0;
    end else begin
      shared     <= shared_next;
      taken      <= taken_next;
      next_layer <= pending_next & (~pending_next + 24'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      accepted0 <= '0;
      accepted1 <= '0;
      current   <= '0;
      awarded   <= '0;
      winner    <= '0;
    end else begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (write_valid0 && write_layer0 == 5'(layer)) begin
          accepted0[layer] <= write_accept0;
        end
        if (write_valid1 && write_layer1 == 5'(layer)) begin
          accepted1[layer] <= write_accept1;
        end
        if (award_commit && current[layer]) begin
          awarded[layer] <= 1'b1;
          winner[layer]  <= award_winner;
        end
      end
      if (award_take) begin
        current <= next_layer;
      end
    end
  end

  assign won0   = awarded & ~winner;
  assign won1   = awarded & winner;
  assign owned0 = accepted0 & ~won1;
  assign owned1 = accepted1 & ~won0;

  // ==========================================================================
  // Stored road offset and radius
  // ==========================================================================

  logic [4:0] dx0     [LAYERS];
  logic [2:0] radius0 [LAYERS];
  logic [4:0] dx1     [LAYERS];
  logic [2:0] radius1 [LAYERS];

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (write_valid0 && write_layer0 == 5'(layer)) begin
        dx0[layer]     <= write_dx0;
        radius0[layer] <= write_radius0;
      end
      if (write_valid1 && write_layer1 == 5'(layer)) begin
        dx1[layer]     <= write_dx1;
        radius1[layer] <= write_radius1;
      end
    end
  end

  always_comb begin
    next_dx0     = '0;
    next_radius0 = '0;
    next_dx1     = '0;
    next_radius1 = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      next_dx0     = next_dx0 | (dx0[layer] & {5{next_layer[layer]}});
      next_radius0 = next_radius0 | (radius0[layer] & {3{next_layer[layer]}});
      next_dx1     = next_dx1 | (dx1[layer] & {5{next_layer[layer]}});
      next_radius1 = next_radius1 | (radius1[layer] & {3{next_layer[layer]}});
      stored_dx0[5*layer +: 5]     = dx0[layer];
      stored_radius0[3*layer +: 3] = radius0[layer];
      stored_dx1[5*layer +: 5]     = dx1[layer];
      stored_radius1[3*layer +: 3] = radius1[layer];
    end
  end

  // A shared hit is written by both slots in the same cycle
  assert property (@(posedge clk) disable iff (rst) !shared_valid || (write_valid0 && write_valid1 && write_layer0 == shared_layer && write_layer1 == shared_layer));

endmodule
