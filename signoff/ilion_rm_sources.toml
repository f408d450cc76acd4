# ============================================================================
# ilion_rm_sources.toml : top supply source points, written by power_sources.tcl
# ============================================================================

[power]
sources.VDD = [
  ["M9", 12.280, 16.080],
  ["M9", 12.280, 46.080],
  ["M9", 12.280, 76.080],
  ["M9", 12.280, 106.080],
  ["M9", 12.280, 136.080],
  ["M9", 12.280, 166.080],
  ["M9", 12.280, 196.080],
  ["M9", 12.280, 226.080],
  ["M9", 12.280, 256.080],
  ["M9", 12.280, 286.080],
  ["M9", 12.280, 316.080],
  ["M9", 12.280, 346.080],
  ["M9", 12.280, 376.080],
  ["M9", 42.280, 16.080],
  ["M9", 42.280, 46.080],
  ["M9", 42.280, 76.080],
  ["M9", 42.280, 106.080],
  ["M9", 42.280, 136.080],
  ["M9", 42.280, 166.080],
  ["M9", 42.280, 196.080],
  ["M9", 42.280, 226.080],
  ["M9", 42.280, 256.080],
  ["M9", 42.280, 286.080],
  ["M9", 42.280, 316.080],
  ["M9", 42.280, 346.080],
  ["M9", 42.280, 376.080],
  ["M9", 72.280, 16.080],
  ["M9", 72.280, 46.080],
  ["M9", 72.280, 76.080],
  ["M9", 72.280, 106.080],
  ["M9", 72.280, 136.080],
  ["M9", 72.280, 166.080],
  ["M9", 72.280, 196.080],
  ["M9", 72.280, 226.080],
  ["M9", 72.280, 256.080],
  ["M9", 72.280, 286.080],
  ["M9", 72.280, 316.080],
  ["M9", 72.280, 346.080],
  ["M9", 72.280, 376.080],
  ["M9", 102.280, 16.080],
  ["M9", 102.280, 46.080],
  ["M9", 102.280, 76.080],
  ["M9", 102.280, 106.080],
  ["M9", 102.280, 136.080],
  ["M9", 102.280, 166.080],
  ["M9", 102.280, 196.080],
  ["M9", 102.280, 226.080],
  ["M9", 102.280, 256.080],
  ["M9", 102.280, 286.080],
  ["M9", 102.280, 316.080],
  ["M9", 102.280, 346.080],
  ["M9", 102.280, 376.080],
  ["M9", 132.280, 16.080],
  ["M9", 132.280, 46.080],
  ["M9", 132.280, 76.080],
  ["M9", 132.280, 106.080],
  ["M9", 132.280, 136.080],
  ["M9", 132.280, 166.080],
  ["M9", 132.280, 196.080],
  ["M9", 132.280, 226.080],
  ["M9", 132.280, 256.080],
  ["M9", 132.280, 286.080],
  ["M9", 132.280, 316.080],
  ["M9", 132.280, 346.080],
  ["M9", 132.280, 376.080],
  ["M9", 162.280, 16.080],
  ["M9", 162.280, 46.080],
  ["M9", 162.280, 76.080],
  ["M9", 162.280, 106.080],
  ["M9", 162.280, 136.080],
  ["M9", 162.280, 166.080],
  ["M9", 162.280, 196.080],
  ["M9", 162.280, 226.080],
  ["M9", 162.280, 256.080],
  ["M9", 162.280, 286.080],
  ["M9", 162.280, 316.080],
  ["M9", 162.280, 346.080],
  ["M9", 162.280, 376.080],
  ["M9", 192.280, 16.080],
  ["M9", 192.280, 46.080],
  ["M9", 192.280, 76.080],
  ["M9", 192.280, 106.080],
  ["M9", 192.280, 136.080],
  ["M9", 192.280, 166.080],
  ["M9", 192.280, 196.080],
  ["M9", 192.280, 226.080],
  ["M9", 192.280, 256.080],
  ["M9", 192.280, 286.080],
  ["M9", 192.280, 316.080],
  ["M9", 192.280, 346.080],
  ["M9", 192.280, 376.080],
  ["M9", 222.280, 16.080],
  ["M9", 222.280, 46.080],
  ["M9", 222.280, 76.080],
  ["M9", 222.280, 106.080],
  ["M9", 222.280, 136.080],
  ["M9", 222.280, 166.080],
  ["M9", 222.280, 196.080],
  ["M9", 222.280, 226.080],
  ["M9", 222.280, 256.080],
  ["M9", 222.280, 286.080],
  ["M9", 222.280, 316.080],
  ["M9", 222.280, 346.080],
  ["M9", 222.280, 376.080],
  ["M9", 252.280, 16.080],
  ["M9", 252.280, 46.080],
  ["M9", 252.280, 76.080],
  ["M9", 252.280, 106.080],
  ["M9", 252.280, 136.080],
  ["M9", 252.280, 166.080],
  ["M9", 252.280, 196.080],
  ["M9", 252.280, 226.080],
  ["M9", 252.280, 256.080],
  ["M9", 252.280, 286.080],
  ["M9", 252.280, 316.080],
  ["M9", 252.280, 346.080],
  ["M9", 252.280, 376.080],
  ["M9", 282.280, 16.080],
  ["M9", 282.280, 46.080],
  ["M9", 282.280, 76.080],
  ["M9", 282.280, 106.080],
  ["M9", 282.280, 136.080],
  ["M9", 282.280, 166.080],
  ["M9", 282.280, 196.080],
  ["M9", 282.280, 226.080],
  ["M9", 282.280, 256.080],
  ["M9", 282.280, 286.080],
  ["M9", 282.280, 316.080],
  ["M9", 282.280, 346.080],
  ["M9", 282.280, 376.080],
  ["M9", 312.280, 16.080],
  ["M9", 312.280, 46.080],
  ["M9", 312.280, 76.080],
  ["M9", 312.280, 106.080],
  ["M9", 312.280, 136.080],
  ["M9", 312.280, 166.080],
  ["M9", 312.280, 196.080],
  ["M9", 312.280, 226.080],
  ["M9", 312.280, 256.080],
  ["M9", 312.280, 286.080],
  ["M9", 312.280, 316.080],
  ["M9", 312.280, 346.080],
  ["M9", 312.280, 376.080],
  ["M9", 342.280, 16.080],
  ["M9", 342.280, 46.080],
  ["M9", 342.280, 76.080],
  ["M9", 342.280, 106.080],
  ["M9", 342.280, 136.080],
  ["M9", 342.280, 166.080],
  ["M9", 342.280, 196.080],
  ["M9", 342.280, 226.080],
  ["M9", 342.280, 256.080],
  ["M9", 342.280, 286.080],
  ["M9", 342.280, 316.080],
  ["M9", 342.280, 346.080],
  ["M9", 342.280, 376.080],
  ["M9", 372.280, 16.080],
  ["M9", 372.280, 46.080],
  ["M9", 372.280, 76.080],
  ["M9", 372.280, 106.080],
  ["M9", 372.280, 136.080],
  ["M9", 372.280, 166.080],
  ["M9", 372.280, 196.080],
  ["M9", 372.280, 226.080],
  ["M9", 372.280, 256.080],
  ["M9", 372.280, 286.080],
  ["M9", 372.280, 316.080],
  ["M9", 372.280, 346.080],
  ["M9", 372.280, 376.080],
  ["M9", 402.280, 16.080],
  ["M9", 402.280, 46.080],
  ["M9", 402.280, 76.080],
  ["M9", 402.280, 106.080],
  ["M9", 402.280, 136.080],
  ["M9", 402.280, 166.080],
  ["M9", 402.280, 196.080],
  ["M9", 402.280, 226.080],
  ["M9", 402.280, 256.080],
  ["M9", 402.280, 286.080],
  ["M9", 402.280, 316.080],
  ["M9", 402.280, 346.080],
  ["M9", 402.280, 376.080],
  ["M9", 432.280, 16.080],
  ["M9", 432.280, 46.080],
  ["M9", 432.280, 76.080],
  ["M9", 432.280, 106.080],
  ["M9", 432.280, 136.080],
  ["M9", 432.280, 166.080],
  ["M9", 432.280, 196.080],
  ["M9", 432.280, 226.080],
  ["M9", 432.280, 256.080],
  ["M9", 432.280, 286.080],
  ["M9", 432.280, 316.080],
  ["M9", 432.280, 346.080],
  ["M9", 432.280, 376.080],
  ["M9", 462.280, 16.080],
  ["M9", 462.280, 46.080],
  ["M9", 462.280, 76.080],
  ["M9", 462.280, 106.080],
  ["M9", 462.280, 136.080],
  ["M9", 462.280, 166.080],
  ["M9", 462.280, 196.080],
  ["M9", 462.280, 226.080],
  ["M9", 462.280, 256.080],
  ["M9", 462.280, 286.080],
  ["M9", 462.280, 316.080],
  ["M9", 462.280, 346.080],
  ["M9", 462.280, 376.080],
  ["M9", 492.280, 16.080],
  ["M9", 492.280, 46.080],
  ["M9", 492.280, 76.080],
  ["M9", 492.280, 106.080],
  ["M9", 492.280, 136.080],
  ["M9", 492.280, 166.080],
  ["M9", 492.280, 196.080],
  ["M9", 492.280, 226.080],
  ["M9", 492.280, 256.080],
  ["M9", 492.280, 286.080],
  ["M9", 492.280, 316.080],
  ["M9", 492.280, 346.080],
  ["M9", 492.280, 376.080],
  ["M9", 522.280, 16.080],
  ["M9", 522.280, 46.080],
  ["M9", 522.280, 76.080],
  ["M9", 522.280, 106.080],
  ["M9", 522.280, 136.080],
  ["M9", 522.280, 166.080],
  ["M9", 522.280, 196.080],
  ["M9", 522.280, 226.080],
  ["M9", 522.280, 256.080],
  ["M9", 522.280, 286.080],
  ["M9", 522.280, 316.080],
  ["M9", 522.280, 346.080],
  ["M9", 522.280, 376.080]
]

sources.VSS = [
  ["M9", 9.080, 16.080],
  ["M9", 9.080, 46.080],
  ["M9", 9.080, 76.080],
  ["M9", 9.080, 106.080],
  ["M9", 9.080, 136.080],
  ["M9", 9.080, 166.080],
  ["M9", 9.080, 196.080],
  ["M9", 9.080, 226.080],
  ["M9", 9.080, 256.080],
  ["M9", 9.080, 286.080],
  ["M9", 9.080, 316.080],
  ["M9", 9.080, 346.080],
  ["M9", 9.080, 376.080],
  ["M9", 9.080, 406.080],
  ["M9", 39.080, 16.080],
  ["M9", 39.080, 46.080],
  ["M9", 39.080, 76.080],
  ["M9", 39.080, 106.080],
  ["M9", 39.080, 136.080],
  ["M9", 39.080, 166.080],
  ["M9", 39.080, 196.080],
  ["M9", 39.080, 226.080],
  ["M9", 39.080, 256.080],
  ["M9", 39.080, 286.080],
  ["M9", 39.080, 316.080],
  ["M9", 39.080, 346.080],
  ["M9", 39.080, 376.080],
  ["M9", 39.080, 406.080],
  ["M9", 69.080, 16.080],
  ["M9", 69.080, 46.080],
  ["M9", 69.080, 76.080],
  ["M9", 69.080, 106.080],
  ["M9", 69.080, 136.080],
  ["M9", 69.080, 166.080],
  ["M9", 69.080, 196.080],
  ["M9", 69.080, 226.080],
  ["M9", 69.080, 256.080],
  ["M9", 69.080, 286.080],
  ["M9", 69.080, 316.080],
  ["M9", 69.080, 346.080],
  ["M9", 69.080, 376.080],
  ["M9", 69.080, 406.080],
  ["M9", 99.080, 16.080],
  ["M9", 99.080, 46.080],
  ["M9", 99.080, 76.080],
  ["M9", 99.080, 106.080],
  ["M9", 99.080, 136.080],
  ["M9", 99.080, 166.080],
  ["M9", 99.080, 196.080],
  ["M9", 99.080, 226.080],
  ["M9", 99.080, 256.080],
  ["M9", 99.080, 286.080],
  ["M9", 99.080, 316.080],
  ["M9", 99.080, 346.080],
  ["M9", 99.080, 376.080],
  ["M9", 99.080, 406.080],
  ["M9", 129.080, 16.080],
  ["M9", 129.080, 46.080],
  ["M9", 129.080, 76.080],
  ["M9", 129.080, 106.080],
  ["M9", 129.080, 136.080],
  ["M9", 129.080, 166.080],
  ["M9", 129.080, 196.080],
  ["M9", 129.080, 226.080],
  ["M9", 129.080, 256.080],
  ["M9", 129.080, 286.080],
  ["M9", 129.080, 316.080],
  ["M9", 129.080, 346.080],
  ["M9", 129.080, 376.080],
  ["M9", 129.080, 406.080],
  ["M9", 159.080, 16.080],
  ["M9", 159.080, 46.080],
  ["M9", 159.080, 76.080],
  ["M9", 159.080, 106.080],
  ["M9", 159.080, 136.080],
  ["M9", 159.080, 166.080],
  ["M9", 159.080, 196.080],
  ["M9", 159.080, 226.080],
  ["M9", 159.080, 256.080],
  ["M9", 159.080, 286.080],
  ["M9", 159.080, 316.080],
  ["M9", 159.080, 346.080],
  ["M9", 159.080, 376.080],
  ["M9", 159.080, 406.080],
  ["M9", 189.080, 16.080],
  ["M9", 189.080, 46.080],
  ["M9", 189.080, 76.080],
  ["M9", 189.080, 106.080],
  ["M9", 189.080, 136.080],
  ["M9", 189.080, 166.080],
  ["M9", 189.080, 196.080],
  ["M9", 189.080, 226.080],
  ["M9", 189.080, 256.080],
  ["M9", 189.080, 286.080],
  ["M9", 189.080, 316.080],
  ["M9", 189.080, 346.080],
  ["M9", 189.080, 376.080],
  ["M9", 189.080, 406.080],
  ["M9", 219.080, 16.080],
  ["M9", 219.080, 46.080],
  ["M9", 219.080, 76.080],
  ["M9", 219.080, 106.080],
  ["M9", 219.080, 136.080],
  ["M9", 219.080, 166.080],
  ["M9", 219.080, 196.080],
  ["M9", 219.080, 226.080],
  ["M9", 219.080, 256.080],
  ["M9", 219.080, 286.080],
  ["M9", 219.080, 316.080],
  ["M9", 219.080, 346.080],
  ["M9", 219.080, 376.080],
  ["M9", 219.080, 406.080],
  ["M9", 249.080, 16.080],
  ["M9", 249.080, 46.080],
  ["M9", 249.080, 76.080],
  ["M9", 249.080, 106.080],
  ["M9", 249.080, 136.080],
  ["M9", 249.080, 166.080],
  ["M9", 249.080, 196.080],
  ["M9", 249.080, 226.080],
  ["M9", 249.080, 256.080],
  ["M9", 249.080, 286.080],
  ["M9", 249.080, 316.080],
  ["M9", 249.080, 346.080],
  ["M9", 249.080, 376.080],
  ["M9", 249.080, 406.080],
  ["M9", 279.080, 16.080],
  ["M9", 279.080, 46.080],
  ["M9", 279.080, 76.080],
  ["M9", 279.080, 106.080],
  ["M9", 279.080, 136.080],
  ["M9", 279.080, 166.080],
  ["M9", 279.080, 196.080],
  ["M9", 279.080, 226.080],
  ["M9", 279.080, 256.080],
  ["M9", 279.080, 286.080],
  ["M9", 279.080, 316.080],
  ["M9", 279.080, 346.080],
  ["M9", 279.080, 376.080],
  ["M9", 279.080, 406.080],
  ["M9", 309.080, 16.080],
  ["M9", 309.080, 46.080],
  ["M9", 309.080, 76.080],
  ["M9", 309.080, 106.080],
  ["M9", 309.080, 136.080],
  ["M9", 309.080, 166.080],
  ["M9", 309.080, 196.080],
  ["M9", 309.080, 226.080],
  ["M9", 309.080, 256.080],
  ["M9", 309.080, 286.080],
  ["M9", 309.080, 316.080],
  ["M9", 309.080, 346.080],
  ["M9", 309.080, 376.080],
  ["M9", 309.080, 406.080],
  ["M9", 339.080, 16.080],
  ["M9", 339.080, 46.080],
  ["M9", 339.080, 76.080],
  ["M9", 339.080, 106.080],
  ["M9", 339.080, 136.080],
  ["M9", 339.080, 166.080],
  ["M9", 339.080, 196.080],
  ["M9", 339.080, 226.080],
  ["M9", 339.080, 256.080],
  ["M9", 339.080, 286.080],
  ["M9", 339.080, 316.080],
  ["M9", 339.080, 346.080],
  ["M9", 339.080, 376.080],
  ["M9", 339.080, 406.080],
  ["M9", 369.080, 16.080],
  ["M9", 369.080, 46.080],
  ["M9", 369.080, 76.080],
  ["M9", 369.080, 106.080],
  ["M9", 369.080, 136.080],
  ["M9", 369.080, 166.080],
  ["M9", 369.080, 196.080],
  ["M9", 369.080, 226.080],
  ["M9", 369.080, 256.080],
  ["M9", 369.080, 286.080],
  ["M9", 369.080, 316.080],
  ["M9", 369.080, 346.080],
  ["M9", 369.080, 376.080],
  ["M9", 369.080, 406.080],
  ["M9", 399.080, 16.080],
  ["M9", 399.080, 46.080],
  ["M9", 399.080, 76.080],
  ["M9", 399.080, 106.080],
  ["M9", 399.080, 136.080],
  ["M9", 399.080, 166.080],
  ["M9", 399.080, 196.080],
  ["M9", 399.080, 226.080],
  ["M9", 399.080, 256.080],
  ["M9", 399.080, 286.080],
  ["M9", 399.080, 316.080],
  ["M9", 399.080, 346.080],
  ["M9", 399.080, 376.080],
  ["M9", 399.080, 406.080],
  ["M9", 429.080, 16.080],
  ["M9", 429.080, 46.080],
  ["M9", 429.080, 76.080],
  ["M9", 429.080, 106.080],
  ["M9", 429.080, 136.080],
  ["M9", 429.080, 166.080],
  ["M9", 429.080, 196.080],
  ["M9", 429.080, 226.080],
  ["M9", 429.080, 256.080],
  ["M9", 429.080, 286.080],
  ["M9", 429.080, 316.080],
  ["M9", 429.080, 346.080],
  ["M9", 429.080, 376.080],
  ["M9", 429.080, 406.080],
  ["M9", 459.080, 16.080],
  ["M9", 459.080, 46.080],
  ["M9", 459.080, 76.080],
  ["M9", 459.080, 106.080],
  ["M9", 459.080, 136.080],
  ["M9", 459.080, 166.080],
  ["M9", 459.080, 196.080],
  ["M9", 459.080, 226.080],
  ["M9", 459.080, 256.080],
  ["M9", 459.080, 286.080],
  ["M9", 459.080, 316.080],
  ["M9", 459.080, 346.080],
  ["M9", 459.080, 376.080],
  ["M9", 459.080, 406.080],
  ["M9", 489.080, 16.080],
  ["M9", 489.080, 46.080],
  ["M9", 489.080, 76.080],
  ["M9", 489.080, 106.080],
  ["M9", 489.080, 136.080],
  ["M9", 489.080, 166.080],
  ["M9", 489.080, 196.080],
  ["M9", 489.080, 226.080],
  ["M9", 489.080, 256.080],
  ["M9", 489.080, 286.080],
  ["M9", 489.080, 316.080],
  ["M9", 489.080, 346.080],
  ["M9", 489.080, 376.080],
  ["M9", 489.080, 406.080],
  ["M9", 519.080, 16.080],
  ["M9", 519.080, 46.080],
  ["M9", 519.080, 76.080],
  ["M9", 519.080, 106.080],
  ["M9", 519.080, 136.080],
  ["M9", 519.080, 166.080],
  ["M9", 519.080, 196.080],
  ["M9", 519.080, 226.080],
  ["M9", 519.080, 256.080],
  ["M9", 519.080, 286.080],
  ["M9", 519.080, 316.080],
  ["M9", 519.080, 346.080],
  ["M9", 519.080, 376.080],
  ["M9", 519.080, 406.080]
]
