# ============================================================================
# shp_top.toml  Sign-off configuration of the shaper top level
# ============================================================================

include = "signoff/shp_top.limits.toml"
design  = "designs/shp_top.json"

[vars]
layout   = "build/flow/shp_top/results"
bank     = "build/flow/shp_bank/results"
selector = "build/flow/shp_selector/results"

[files]
synth = "build/synth/shp_top/shp_top.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ============================================================================
# Power feed
# ============================================================================

# The chip's bumps stand on a 50 um grid centered on the die, at every site
# at least half a pitch inside its edge (8 columns by 6 rows), with VDD and
# VSS alternating in a checkerboard and VDD at the south-west site. Each
# 16 um pad is joined to the M9 straps of its net that lie under it, so the
# sources are points every 2 um along those straps over the pad's height.
# The list is written by flow/scripts/bump_sources.py from the top's final
# DEF, and must be written again when the die or the M9 straps move.
[power]
sources.VDD = [
  ["M9", 30.474, 26.76], ["M9", 30.474, 28.76], ["M9", 30.474, 30.76], ["M9", 30.474, 32.76], ["M9", 30.474, 34.76], ["M9", 30.474, 36.76], ["M9", 30.474, 38.76], ["M9", 30.474, 40.76], ["M9", 36.724, 26.76], ["M9", 36.724, 28.76], ["M9", 36.724, 30.76], ["M9", 36.724, 32.76], ["M9", 36.724, 34.76], ["M9", 36.724, 36.76], ["M9", 36.724, 38.76], ["M9", 36.724, 40.76],
  ["M9", 130.474, 26.76], ["M9", 130.474, 28.76], ["M9", 130.474, 30.76], ["M9", 130.474, 32.76], ["M9", 130.474, 34.76], ["M9", 130.474, 36.76], ["M9", 130.474, 38.76], ["M9", 130.474, 40.76], ["M9", 136.724, 26.76], ["M9", 136.724, 28.76], ["M9", 136.724, 30.76], ["M9", 136.724, 32.76], ["M9", 136.724, 34.76], ["M9", 136.724, 36.76], ["M9", 136.724, 38.76], ["M9", 136.724, 40.76],
  ["M9", 230.474, 26.76], ["M9", 230.474, 28.76], ["M9", 230.474, 30.76], ["M9", 230.474, 32.76], ["M9", 230.474, 34.76], ["M9", 230.474, 36.76], ["M9", 230.474, 38.76], ["M9", 230.474, 40.76], ["M9", 236.724, 26.76], ["M9", 236.724, 28.76], ["M9", 236.724, 30.76], ["M9", 236.724, 32.76], ["M9", 236.724, 34.76], ["M9", 236.724, 36.76], ["M9", 236.724, 38.76], ["M9", 236.724, 40.76],
  ["M9", 330.474, 26.76], ["M9", 330.474, 28.76], ["M9", 330.474, 30.76], ["M9", 330.474, 32.76], ["M9", 330.474, 34.76], ["M9", 330.474, 36.76], ["M9", 330.474, 38.76], ["M9", 330.474, 40.76], ["M9", 336.724, 26.76], ["M9", 336.724, 28.76], ["M9", 336.724, 30.76], ["M9", 336.724, 32.76], ["M9", 336.724, 34.76], ["M9", 336.724, 36.76], ["M9", 336.724, 38.76], ["M9", 336.724, 40.76],
  ["M9", 80.474, 76.76], ["M9", 80.474, 78.76], ["M9", 80.474, 80.76], ["M9", 80.474, 82.76], ["M9", 80.474, 84.76], ["M9", 80.474, 86.76], ["M9", 80.474, 88.76], ["M9", 80.474, 90.76], ["M9", 86.724, 76.76], ["M9", 86.724, 78.76], ["M9", 86.724, 80.76], ["M9", 86.724, 82.76], ["M9", 86.724, 84.76], ["M9", 86.724, 86.76], ["M9", 86.724, 88.76], ["M9", 86.724, 90.76],
  ["M9", 180.474, 76.76], ["M9", 180.474, 78.76], ["M9", 180.474, 80.76], ["M9", 180.474, 82.76], ["M9", 180.474, 84.76], ["M9", 180.474, 86.76], ["M9", 180.474, 88.76], ["M9", 180.474, 90.76], ["M9", 186.724, 76.76], ["M9", 186.724, 78.76], ["M9", 186.724, 80.76], ["M9", 186.724, 82.76], ["M9", 186.724, 84.76], ["M9", 186.724, 86.76], ["M9", 186.724, 88.76], ["M9", 186.724, 90.76],
  ["M9", 280.474, 76.76], ["M9", 280.474, 78.76], ["M9", 280.474, 80.76], ["M9", 280.474, 82.76], ["M9", 280.474, 84.76], ["M9", 280.474, 86.76], ["M9", 280.474, 88.76], ["M9", 280.474, 90.76], ["M9", 286.724, 76.76], ["M9", 286.724, 78.76], ["M9", 286.724, 80.76], ["M9", 286.724, 82.76], ["M9", 286.724, 84.76], ["M9", 286.724, 86.76], ["M9", 286.724, 88.76], ["M9", 286.724, 90.76],
  ["M9", 380.474, 76.76], ["M9", 380.474, 78.76], ["M9", 380.474, 80.76], ["M9", 380.474, 82.76], ["M9", 380.474, 84.76], ["M9", 380.474, 86.76], ["M9", 380.474, 88.76], ["M9", 380.474, 90.76], ["M9", 386.724, 76.76], ["M9", 386.724, 78.76], ["M9", 386.724, 80.76], ["M9", 386.724, 82.76], ["M9", 386.724, 84.76], ["M9", 386.724, 86.76], ["M9", 386.724, 88.76], ["M9", 386.724, 90.76],
  ["M9", 30.474, 126.76], ["M9", 30.474, 128.76], ["M9", 30.474, 130.76], ["M9", 30.474, 132.76], ["M9", 30.474, 134.76], ["M9", 30.474, 136.76], ["M9", 30.474, 138.76], ["M9", 30.474, 140.76], ["M9", 36.724, 126.76], ["M9", 36.724, 128.76], ["M9", 36.724, 130.76], ["M9", 36.724, 132.76], ["M9", 36.724, 134.76], ["M9", 36.724, 136.76], ["M9", 36.724, 138.76], ["M9", 36.724, 140.76],
  ["M9", 130.474, 126.76], ["M9", 130.474, 128.76], ["M9", 130.474, 130.76], ["M9", 130.474, 132.76], ["M9", 130.474, 134.76], ["M9", 130.474, 136.76], ["M9", 130.474, 138.76], ["M9", 130.474, 140.76], ["M9", 136.724, 126.76], ["M9", 136.724, 128.76], ["M9", 136.724, 130.76], ["M9", 136.724, 132.76], ["M9", 136.724, 134.76], ["M9", 136.724, 136.76], ["M9", 136.724, 138.76], ["M9", 136.724, 140.76],
  ["M9", 230.474, 126.76], ["M9", 230.474, 128.76], ["M9", 230.474, 130.76], ["M9", 230.474, 132.76], ["M9", 230.474, 134.76], ["M9", 230.474, 136.76], ["M9", 230.474, 138.76], ["M9", 230.474, 140.76], ["M9", 236.724, 126.76], ["M9", 236.724, 128.76], ["M9", 236.724, 130.76], ["M9", 236.724, 132.76], ["M9", 236.724, 134.76], ["M9", 236.724, 136.76], ["M9", 236.724, 138.76], ["M9", 236.724, 140.76],
  ["M9", 330.474, 126.76], ["M9", 330.474, 128.76], ["M9", 330.474, 130.76], ["M9", 330.474, 132.76], ["M9", 330.474, 134.76], ["M9", 330.474, 136.76], ["M9", 330.474, 138.76], ["M9", 330.474, 140.76], ["M9", 336.724, 126.76], ["M9", 336.724, 128.76], ["M9", 336.724, 130.76], ["M9", 336.724, 132.76], ["M9", 336.724, 134.76], ["M9", 336.724, 136.76], ["M9", 336.724, 138.76], ["M9", 336.724, 140.76],
  ["M9", 80.474, 176.76], ["M9", 80.474, 178.76], ["M9", 80.474, 180.76], ["M9", 80.474, 182.76], ["M9", 80.474, 184.76], ["M9", 80.474, 186.76], ["M9", 80.474, 188.76], ["M9", 80.474, 190.76], ["M9", 86.724, 176.76], ["M9", 86.724, 178.76], ["M9", 86.724, 180.76], ["M9", 86.724, 182.76], ["M9", 86.724, 184.76], ["M9", 86.724, 186.76], ["M9", 86.724, 188.76], ["M9", 86.724, 190.76],
  ["M9", 180.474, 176.76], ["M9", 180.474, 178.76], ["M9", 180.474, 180.76], ["M9", 180.474, 182.76], ["M9", 180.474, 184.76], ["M9", 180.474, 186.76], ["M9", 180.474, 188.76], ["M9", 180.474, 190.76], ["M9", 186.724, 176.76], ["M9", 186.724, 178.76], ["M9", 186.724, 180.76], ["M9", 186.724, 182.76], ["M9", 186.724, 184.76], ["M9", 186.724, 186.76], ["M9", 186.724, 188.76], ["M9", 186.724, 190.76],
  ["M9", 280.474, 176.76], ["M9", 280.474, 178.76], ["M9", 280.474, 180.76], ["M9", 280.474, 182.76], ["M9", 280.474, 184.76], ["M9", 280.474, 186.76], ["M9", 280.474, 188.76], ["M9", 280.474, 190.76], ["M9", 286.724, 176.76], ["M9", 286.724, 178.76], ["M9", 286.724, 180.76], ["M9", 286.724, 182.76], ["M9", 286.724, 184.76], ["M9", 286.724, 186.76], ["M9", 286.724, 188.76], ["M9", 286.724, 190.76],
  ["M9", 380.474, 176.76], ["M9", 380.474, 178.76], ["M9", 380.474, 180.76], ["M9", 380.474, 182.76], ["M9", 380.474, 184.76], ["M9", 380.474, 186.76], ["M9", 380.474, 188.76], ["M9", 380.474, 190.76], ["M9", 386.724, 176.76], ["M9", 386.724, 178.76], ["M9", 386.724, 180.76], ["M9", 386.724, 182.76], ["M9", 386.724, 184.76], ["M9", 386.724, 186.76], ["M9", 386.724, 188.76], ["M9", 386.724, 190.76],
  ["M9", 30.474, 226.76], ["M9", 30.474, 228.76], ["M9", 30.474, 230.76], ["M9", 30.474, 232.76], ["M9", 30.474, 234.76], ["M9", 30.474, 236.76], ["M9", 30.474, 238.76], ["M9", 30.474, 240.76], ["M9", 36.724, 226.76], ["M9", 36.724, 228.76], ["M9", 36.724, 230.76], ["M9", 36.724, 232.76], ["M9", 36.724, 234.76], ["M9", 36.724, 236.76], ["M9", 36.724, 238.76], ["M9", 36.724, 240.76],
  ["M9", 130.474, 226.76], ["M9", 130.474, 228.76], ["M9", 130.474, 230.76], ["M9", 130.474, 232.76], ["M9", 130.474, 234.76], ["M9", 130.474, 236.76], ["M9", 130.474, 238.76], ["M9", 130.474, 240.76], ["M9", 136.724, 226.76], ["M9", 136.724, 228.76], ["M9", 136.724, 230.76], ["M9", 136.724, 232.76], ["M9", 136.724, 234.76], ["M9", 136.724, 236.76], ["M9", 136.724, 238.76], ["M9", 136.724, 240.76],
  ["M9", 230.474, 226.76], ["M9", 230.474, 228.76], ["M9", 230.474, 230.76], ["M9", 230.474, 232.76], ["M9", 230.474, 234.76], ["M9", 230.474, 236.76], ["M9", 230.474, 238.76], ["M9", 230.474, 240.76], ["M9", 236.724, 226.76], ["M9", 236.724, 228.76], ["M9", 236.724, 230.76], ["M9", 236.724, 232.76], ["M9", 236.724, 234.76], ["M9", 236.724, 236.76], ["M9", 236.724, 238.76], ["M9", 236.724, 240.76],
  ["M9", 330.474, 226.76], ["M9", 330.474, 228.76], ["M9", 330.474, 230.76], ["M9", 330.474, 232.76], ["M9", 330.474, 234.76], ["M9", 330.474, 236.76], ["M9", 330.474, 238.76], ["M9", 330.474, 240.76], ["M9", 336.724, 226.76], ["M9", 336.724, 228.76], ["M9", 336.724, 230.76], ["M9", 336.724, 232.76], ["M9", 336.724, 234.76], ["M9", 336.724, 236.76], ["M9", 336.724, 238.76], ["M9", 336.724, 240.76],
  ["M9", 80.474, 276.76], ["M9", 80.474, 278.76], ["M9", 80.474, 280.76], ["M9", 80.474, 282.76], ["M9", 80.474, 284.76], ["M9", 80.474, 286.76], ["M9", 80.474, 288.76], ["M9", 80.474, 290.76], ["M9", 86.724, 276.76], ["M9", 86.724, 278.76], ["M9", 86.724, 280.76], ["M9", 86.724, 282.76], ["M9", 86.724, 284.76], ["M9", 86.724, 286.76], ["M9", 86.724, 288.76], ["M9", 86.724, 290.76],
  ["M9", 180.474, 276.76], ["M9", 180.474, 278.76], ["M9", 180.474, 280.76], ["M9", 180.474, 282.76], ["M9", 180.474, 284.76], ["M9", 180.474, 286.76], ["M9", 180.474, 288.76], ["M9", 180.474, 290.76], ["M9", 186.724, 276.76], ["M9", 186.724, 278.76], ["M9", 186.724, 280.76], ["M9", 186.724, 282.76], ["M9", 186.724, 284.76], ["M9", 186.724, 286.76], ["M9", 186.724, 288.76], ["M9", 186.724, 290.76],
  ["M9", 280.474, 276.76], ["M9", 280.474, 278.76], ["M9", 280.474, 280.76], ["M9", 280.474, 282.76], ["M9", 280.474, 284.76], ["M9", 280.474, 286.76], ["M9", 280.474, 288.76], ["M9", 280.474, 290.76], ["M9", 286.724, 276.76], ["M9", 286.724, 278.76], ["M9", 286.724, 280.76], ["M9", 286.724, 282.76], ["M9", 286.724, 284.76], ["M9", 286.724, 286.76], ["M9", 286.724, 288.76], ["M9", 286.724, 290.76],
  ["M9", 380.474, 276.76], ["M9", 380.474, 278.76], ["M9", 380.474, 280.76], ["M9", 380.474, 282.76], ["M9", 380.474, 284.76], ["M9", 380.474, 286.76], ["M9", 380.474, 288.76], ["M9", 380.474, 290.76], ["M9", 386.724, 276.76], ["M9", 386.724, 278.76], ["M9", 386.724, 280.76], ["M9", 386.724, 282.76], ["M9", 386.724, 284.76], ["M9", 386.724, 286.76], ["M9", 386.724, 288.76], ["M9", 386.724, 290.76],
]
sources.VSS = [
  ["M9", 77.349, 26.76], ["M9", 77.349, 28.76], ["M9", 77.349, 30.76], ["M9", 77.349, 32.76], ["M9", 77.349, 34.76], ["M9", 77.349, 36.76], ["M9", 77.349, 38.76], ["M9", 77.349, 40.76], ["M9", 83.599, 26.76], ["M9", 83.599, 28.76], ["M9", 83.599, 30.76], ["M9", 83.599, 32.76], ["M9", 83.599, 34.76], ["M9", 83.599, 36.76], ["M9", 83.599, 38.76], ["M9", 83.599, 40.76],
  ["M9", 177.349, 26.76], ["M9", 177.349, 28.76], ["M9", 177.349, 30.76], ["M9", 177.349, 32.76], ["M9", 177.349, 34.76], ["M9", 177.349, 36.76], ["M9", 177.349, 38.76], ["M9", 177.349, 40.76], ["M9", 183.599, 26.76], ["M9", 183.599, 28.76], ["M9", 183.599, 30.76], ["M9", 183.599, 32.76], ["M9", 183.599, 34.76], ["M9", 183.599, 36.76], ["M9", 183.599, 38.76], ["M9", 183.599, 40.76],
  ["M9", 277.349, 26.76], ["M9", 277.349, 28.76], ["M9", 277.349, 30.76], ["M9", 277.349, 32.76], ["M9", 277.349, 34.76], ["M9", 277.349, 36.76], ["M9", 277.349, 38.76], ["M9", 277.349, 40.76], ["M9", 283.599, 26.76], ["M9", 283.599, 28.76], ["M9", 283.599, 30.76], ["M9", 283.599, 32.76], ["M9", 283.599, 34.76], ["M9", 283.599, 36.76], ["M9", 283.599, 38.76], ["M9", 283.599, 40.76],
  ["M9", 377.349, 26.76], ["M9", 377.349, 28.76], ["M9", 377.349, 30.76], ["M9", 377.349, 32.76], ["M9", 377.349, 34.76], ["M9", 377.349, 36.76], ["M9", 377.349, 38.76], ["M9", 377.349, 40.76], ["M9", 383.599, 26.76], ["M9", 383.599, 28.76], ["M9", 383.599, 30.76], ["M9", 383.599, 32.76], ["M9", 383.599, 34.76], ["M9", 383.599, 36.76], ["M9", 383.599, 38.76], ["M9", 383.599, 40.76],
  ["M9", 27.349, 76.76], ["M9", 27.349, 78.76], ["M9", 27.349, 80.76], ["M9", 27.349, 82.76], ["M9", 27.349, 84.76], ["M9", 27.349, 86.76], ["M9", 27.349, 88.76], ["M9", 27.349, 90.76], ["M9", 33.599, 76.76], ["M9", 33.599, 78.76], ["M9", 33.599, 80.76], ["M9", 33.599, 82.76], ["M9", 33.599, 84.76], ["M9", 33.599, 86.76], ["M9", 33.599, 88.76], ["M9", 33.599, 90.76],
  ["M9", 127.349, 76.76], ["M9", 127.349, 78.76], ["M9", 127.349, 80.76], ["M9", 127.349, 82.76], ["M9", 127.349, 84.76], ["M9", 127.349, 86.76], ["M9", 127.349, 88.76], ["M9", 127.349, 90.76], ["M9", 133.599, 76.76], ["M9", 133.599, 78.76], ["M9", 133.599, 80.76], ["M9", 133.599, 82.76], ["M9", 133.599, 84.76], ["M9", 133.599, 86.76], ["M9", 133.599, 88.76], ["M9", 133.599, 90.76],
  ["M9", 227.349, 76.76], ["M9", 227.349, 78.76], ["M9", 227.349, 80.76], ["M9", 227.349, 82.76], ["M9", 227.349, 84.76], ["M9", 227.349, 86.76], ["M9", 227.349, 88.76], ["M9", 227.349, 90.76], ["M9", 233.599, 76.76], ["M9", 233.599, 78.76], ["M9", 233.599, 80.76], ["M9", 233.599, 82.76], ["M9", 233.599, 84.76], ["M9", 233.599, 86.76], ["M9", 233.599, 88.76], ["M9", 233.599, 90.76],
  ["M9", 327.349, 76.76], ["M9", 327.349, 78.76], ["M9", 327.349, 80.76], ["M9", 327.349, 82.76], ["M9", 327.349, 84.76], ["M9", 327.349, 86.76], ["M9", 327.349, 88.76], ["M9", 327.349, 90.76], ["M9", 333.599, 76.76], ["M9", 333.599, 78.76], ["M9", 333.599, 80.76], ["M9", 333.599, 82.76], ["M9", 333.599, 84.76], ["M9", 333.599, 86.76], ["M9", 333.599, 88.76], ["M9", 333.599, 90.76],
  ["M9", 77.349, 126.76], ["M9", 77.349, 128.76], ["M9", 77.349, 130.76], ["M9", 77.349, 132.76], ["M9", 77.349, 134.76], ["M9", 77.349, 136.76], ["M9", 77.349, 138.76], ["M9", 77.349, 140.76], ["M9", 83.599, 126.76], ["M9", 83.599, 128.76], ["M9", 83.599, 130.76], ["M9", 83.599, 132.76], ["M9", 83.599, 134.76], ["M9", 83.599, 136.76], ["M9", 83.599, 138.76], ["M9", 83.599, 140.76],
  ["M9", 177.349, 126.76], ["M9", 177.349, 128.76], ["M9", 177.349, 130.76], ["M9", 177.349, 132.76], ["M9", 177.349, 134.76], ["M9", 177.349, 136.76], ["M9", 177.349, 138.76], ["M9", 177.349, 140.76], ["M9", 183.599, 126.76], ["M9", 183.599, 128.76], ["M9", 183.599, 130.76], ["M9", 183.599, 132.76], ["M9", 183.599, 134.76], ["M9", 183.599, 136.76], ["M9", 183.599, 138.76], ["M9", 183.599, 140.76],
  ["M9", 277.349, 126.76], ["M9", 277.349, 128.76], ["M9", 277.349, 130.76], ["M9", 277.349, 132.76], ["M9", 277.349, 134.76], ["M9", 277.349, 136.76], ["M9", 277.349, 138.76], ["M9", 277.349, 140.76], ["M9", 283.599, 126.76], ["M9", 283.599, 128.76], ["M9", 283.599, 130.76], ["M9", 283.599, 132.76], ["M9", 283.599, 134.76], ["M9", 283.599, 136.76], ["M9", 283.599, 138.76], ["M9", 283.599, 140.76],
  ["M9", 377.349, 126.76], ["M9", 377.349, 128.76], ["M9", 377.349, 130.76], ["M9", 377.349, 132.76], ["M9", 377.349, 134.76], ["M9", 377.349, 136.76], ["M9", 377.349, 138.76], ["M9", 377.349, 140.76], ["M9", 383.599, 126.76], ["M9", 383.599, 128.76], ["M9", 383.599, 130.76], ["M9", 383.599, 132.76], ["M9", 383.599, 134.76], ["M9", 383.599, 136.76], ["M9", 383.599, 138.76], ["M9", 383.599, 140.76],
  ["M9", 27.349, 176.76], ["M9", 27.349, 178.76], ["M9", 27.349, 180.76], ["M9", 27.349, 182.76], ["M9", 27.349, 184.76], ["M9", 27.349, 186.76], ["M9", 27.349, 188.76], ["M9", 27.349, 190.76], ["M9", 33.599, 176.76], ["M9", 33.599, 178.76], ["M9", 33.599, 180.76], ["M9", 33.599, 182.76], ["M9", 33.599, 184.76], ["M9", 33.599, 186.76], ["M9", 33.599, 188.76], ["M9", 33.599, 190.76],
  ["M9", 127.349, 176.76], ["M9", 127.349, 178.76], ["M9", 127.349, 180.76], ["M9", 127.349, 182.76], ["M9", 127.349, 184.76], ["M9", 127.349, 186.76], ["M9", 127.349, 188.76], ["M9", 127.349, 190.76], ["M9", 133.599, 176.76], ["M9", 133.599, 178.76], ["M9", 133.599, 180.76], ["M9", 133.599, 182.76], ["M9", 133.599, 184.76], ["M9", 133.599, 186.76], ["M9", 133.599, 188.76], ["M9", 133.599, 190.76],
  ["M9", 227.349, 176.76], ["M9", 227.349, 178.76], ["M9", 227.349, 180.76], ["M9", 227.349, 182.76], ["M9", 227.349, 184.76], ["M9", 227.349, 186.76], ["M9", 227.349, 188.76], ["M9", 227.349, 190.76], ["M9", 233.599, 176.76], ["M9", 233.599, 178.76], ["M9", 233.599, 180.76], ["M9", 233.599, 182.76], ["M9", 233.599, 184.76], ["M9", 233.599, 186.76], ["M9", 233.599, 188.76], ["M9", 233.599, 190.76],
  ["M9", 327.349, 176.76], ["M9", 327.349, 178.76], ["M9", 327.349, 180.76], ["M9", 327.349, 182.76], ["M9", 327.349, 184.76], ["M9", 327.349, 186.76], ["M9", 327.349, 188.76], ["M9", 327.349, 190.76], ["M9", 333.599, 176.76], ["M9", 333.599, 178.76], ["M9", 333.599, 180.76], ["M9", 333.599, 182.76], ["M9", 333.599, 184.76], ["M9", 333.599, 186.76], ["M9", 333.599, 188.76], ["M9", 333.599, 190.76],
  ["M9", 77.349, 226.76], ["M9", 77.349, 228.76], ["M9", 77.349, 230.76], ["M9", 77.349, 232.76], ["M9", 77.349, 234.76], ["M9", 77.349, 236.76], ["M9", 77.349, 238.76], ["M9", 77.349, 240.76], ["M9", 83.599, 226.76], ["M9", 83.599, 228.76], ["M9", 83.599, 230.76], ["M9", 83.599, 232.76], ["M9", 83.599, 234.76], ["M9", 83.599, 236.76], ["M9", 83.599, 238.76], ["M9", 83.599, 240.76],
  ["M9", 177.349, 226.76], ["M9", 177.349, 228.76], ["M9", 177.349, 230.76], ["M9", 177.349, 232.76], ["M9", 177.349, 234.76], ["M9", 177.349, 236.76], ["M9", 177.349, 238.76], ["M9", 177.349, 240.76], ["M9", 183.599, 226.76], ["M9", 183.599, 228.76], ["M9", 183.599, 230.76], ["M9", 183.599, 232.76], ["M9", 183.599, 234.76], ["M9", 183.599, 236.76], ["M9", 183.599, 238.76], ["M9", 183.599, 240.76],
  ["M9", 277.349, 226.76], ["M9", 277.349, 228.76], ["M9", 277.349, 230.76], ["M9", 277.349, 232.76], ["M9", 277.349, 234.76], ["M9", 277.349, 236.76], ["M9", 277.349, 238.76], ["M9", 277.349, 240.76], ["M9", 283.599, 226.76], ["M9", 283.599, 228.76], ["M9", 283.599, 230.76], ["M9", 283.599, 232.76], ["M9", 283.599, 234.76], ["M9", 283.599, 236.76], ["M9", 283.599, 238.76], ["M9", 283.599, 240.76],
  ["M9", 377.349, 226.76], ["M9", 377.349, 228.76], ["M9", 377.349, 230.76], ["M9", 377.349, 232.76], ["M9", 377.349, 234.76], ["M9", 377.349, 236.76], ["M9", 377.349, 238.76], ["M9", 377.349, 240.76], ["M9", 383.599, 226.76], ["M9", 383.599, 228.76], ["M9", 383.599, 230.76], ["M9", 383.599, 232.76], ["M9", 383.599, 234.76], ["M9", 383.599, 236.76], ["M9", 383.599, 238.76], ["M9", 383.599, 240.76],
  ["M9", 27.349, 276.76], ["M9", 27.349, 278.76], ["M9", 27.349, 280.76], ["M9", 27.349, 282.76], ["M9", 27.349, 284.76], ["M9", 27.349, 286.76], ["M9", 27.349, 288.76], ["M9", 27.349, 290.76], ["M9", 33.599, 276.76], ["M9", 33.599, 278.76], ["M9", 33.599, 280.76], ["M9", 33.599, 282.76], ["M9", 33.599, 284.76], ["M9", 33.599, 286.76], ["M9", 33.599, 288.76], ["M9", 33.599, 290.76],
  ["M9", 127.349, 276.76], ["M9", 127.349, 278.76], ["M9", 127.349, 280.76], ["M9", 127.349, 282.76], ["M9", 127.349, 284.76], ["M9", 127.349, 286.76], ["M9", 127.349, 288.76], ["M9", 127.349, 290.76], ["M9", 133.599, 276.76], ["M9", 133.599, 278.76], ["M9", 133.599, 280.76], ["M9", 133.599, 282.76], ["M9", 133.599, 284.76], ["M9", 133.599, 286.76], ["M9", 133.599, 288.76], ["M9", 133.599, 290.76],
  ["M9", 227.349, 276.76], ["M9", 227.349, 278.76], ["M9", 227.349, 280.76], ["M9", 227.349, 282.76], ["M9", 227.349, 284.76], ["M9", 227.349, 286.76], ["M9", 227.349, 288.76], ["M9", 227.349, 290.76], ["M9", 233.599, 276.76], ["M9", 233.599, 278.76], ["M9", 233.599, 280.76], ["M9", 233.599, 282.76], ["M9", 233.599, 284.76], ["M9", 233.599, 286.76], ["M9", 233.599, 288.76], ["M9", 233.599, 290.76],
  ["M9", 327.349, 276.76], ["M9", 327.349, 278.76], ["M9", 327.349, 280.76], ["M9", 327.349, 282.76], ["M9", 327.349, 284.76], ["M9", 327.349, 286.76], ["M9", 327.349, 288.76], ["M9", 327.349, 290.76], ["M9", 333.599, 276.76], ["M9", 333.599, 278.76], ["M9", 333.599, 280.76], ["M9", 333.599, 282.76], ["M9", 333.599, 284.76], ["M9", 333.599, 286.76], ["M9", 333.599, 288.76], ["M9", 333.599, 290.76],
]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/shp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shp_top_shift.sdc"]

# ============================================================================
# Port budgets of the scan ports and of shift mode, drive and load
# ============================================================================

# In func mode the tester holds scan_in steady, and scan_out is 0 through its
# scan_en gate, so the scan inputs get a budget of 100 ps
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ============================================================================
# Partitions
# ============================================================================

[[macro]]
name = "shp_bank"
lef  = "$bank/shp_bank.lef"
gds  = "$bank/6_final.gds"
lib  = { slow = "$bank/shp_bank_slow.lib", typical = "$bank/shp_bank_typical.lib", fast = "$bank/shp_bank_fast.lib" }

[[macro]]
name = "shp_selector"
lef  = "$selector/shp_selector.lef"
gds  = "$selector/6_final.gds"
lib  = { slow = "$selector/shp_selector_slow.lib", typical = "$selector/shp_selector_typical.lib", fast = "$selector/shp_selector_fast.lib" }

# ============================================================================
# Memories inside the banks
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ============================================================================
# Crossings
# ============================================================================

# The scan bypass of the resets sits behind the distribution stages, and
# the check searches no shift mode once the chains are stitched, so the
# pins have an entry in func mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "outside pins, each sampled by a two-flop synchronizer on its own clock; the distribution stages follow the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_frontend.request_level*", "u_reg_block.ack_level*"]
reason = "level handshake of the register port, request into clk and acknowledge into reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_frontend.held_*", "u_reg_block.core_rdata*"]
reason = "address, data and direction stay steady while the request is up and are copied through a clock gate that the synchronized request enables; read data stays steady until acknowledge and is taken on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test controls, constant within each mode"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after the floorplan, and the RTL ties the top's own scan outputs low"

# ============================================================================
# Extra benches
# ============================================================================

# The top with credit for one grant at a time: the eligibility edge, the
# pick among buckets filed ahead of a stale candidate and the scrub's
# compare just behind V, in every bank, a weight write to the tunnel
# linked behind the candidate as both are granted, an activation that waits
# in a bank's intake behind seven requeues, and a jump of V across a
# multiple of 2^26 byte times past a bank's shaping fine wheel
[[extra_bench]]
top      = "shp_top_cases_tb"
files    = ["tests/unit/shp_top_cases_tb.sv"]
plusargs = ["+test=order", "+test=linked_write", "+test=waiting_activation", "+test=bucket_carry"]

# The review runs that reach the outstanding tables, the held bound and the
# pace limit, which the runs of the design's own bench seldom leave
[[extra_bench]]
top      = "shp_tb"
files    = ["tb/shp_tb.sv"]
plusargs = ["+test=r2_pace_cap", "+test=v3_passed_held", "+test=r1_paced", "+test=e2_dep_hold", "+test=v2_hidden_held", "+test=r2_lost_requeue", "+test=wrap"]
