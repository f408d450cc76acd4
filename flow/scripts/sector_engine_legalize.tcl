# ============================================================================
# sector_engine_legalize.tcl : strips made soft, supplies joined, before legalization
# ============================================================================

# The strips' partial blockages steer global placement only. The detailed
# placer takes them as full blockages and then fails on every cell inside
# them (DPL-0036), so they are marked soft here. Their 60% limit stays in
# the database for the later ECO.

foreach blockage [[ord::get_db_block] getBlockages] {
  set limit [$blockage getMaxDensity]
  if {$limit > 0 && $limit < 100} { $blockage setSoft }
}

# Buffers from placement repair join no supply until the global connection
# rules of the grid script are applied again.
global_connect
