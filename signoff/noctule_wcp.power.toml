# ------------------------------------------------------------------
# noctule_wcp.power.toml  Supply bumps as sign-off feed points
# ------------------------------------------------------------------

# Written by flow/ir_floorplan.tcl (make power_sources). Points on the
# M9 straps under each 16 um pad: layer, x, y in um.

[power]
sources.VDD = [
  ["M9", 31.026, 11.881],
  ["M9", 31.026, 17.881],
  ["M9", 31.026, 23.881],
  ["M9", 23.026, 11.881],
  ["M9", 23.026, 17.881],
  ["M9", 23.026, 23.881],
  ["M9", 79.026, 11.881],
  ["M9", 79.026, 17.881],
  ["M9", 79.026, 23.881],
  ["M9", 71.026, 11.881],
  ["M9", 71.026, 17.881],
  ["M9", 71.026, 23.881],
  ["M9", 127.026, 11.881],
  ["M9", 127.026, 17.881],
  ["M9", 127.026, 23.881],
  ["M9", 119.026, 11.881],
  ["M9", 119.026, 17.881],
  ["M9", 119.026, 23.881],
  ["M9", 175.026, 11.881],
  ["M9", 175.026, 17.881],
  ["M9", 175.026, 23.881],
  ["M9", 167.026, 11.881],
  ["M9", 167.026, 17.881],
  ["M9", 167.026, 23.881],
  ["M9", 231.026, 11.881],
  ["M9", 231.026, 17.881],
  ["M9", 231.026, 23.881],
  ["M9", 223.026, 11.881],
  ["M9", 223.026, 17.881],
  ["M9", 223.026, 23.881],
  ["M9", 279.026, 11.881],
  ["M9", 279.026, 17.881],
  ["M9", 279.026, 23.881],
  ["M9", 271.026, 11.881],
  ["M9", 271.026, 17.881],
  ["M9", 271.026, 23.881],
  ["M9", 327.026, 11.881],
  ["M9", 327.026, 17.881],
  ["M9", 327.026, 23.881],
  ["M9", 319.026, 11.881],
  ["M9", 319.026, 17.881],
  ["M9", 319.026, 23.881],
  ["M9", 375.026, 11.881],
  ["M9", 375.026, 17.881],
  ["M9", 375.026, 23.881],
  ["M9", 367.026, 11.881],
  ["M9", 367.026, 17.881],
  ["M9", 367.026, 23.881],
  ["M9", 431.026, 11.881],
  ["M9", 431.026, 17.881],
  ["M9", 431.026, 23.881],
  ["M9", 423.026, 11.881],
  ["M9", 423.026, 17.881],
  ["M9", 423.026, 23.881],
  ["M9", 479.026, 11.881],
  ["M9", 479.026, 17.881],
  ["M9", 479.026, 23.881],
  ["M9", 471.026, 11.881],
  ["M9", 471.026, 17.881],
  ["M9", 471.026, 23.881],
  ["M9", 31.026, 61.881],
  ["M9", 31.026, 67.881],
  ["M9", 31.026, 73.881],
  ["M9", 23.026, 61.881],
  ["M9", 23.026, 67.881],
  ["M9", 23.026, 73.881],
  ["M9", 79.026, 61.881],
  ["M9", 79.026, 67.881],
  ["M9", 79.026, 73.881],
  ["M9", 71.026, 61.881],
  ["M9", 71.026, 67.881],
  ["M9", 71.026, 73.881],
  ["M9", 127.026, 61.881],
  ["M9", 127.026, 67.881],
  ["M9", 127.026, 73.881],
  ["M9", 119.026, 61.881],
  ["M9", 119.026, 67.881],
  ["M9", 119.026, 73.881],
  ["M9", 175.026, 61.881],
  ["M9", 175.026, 67.881],
  ["M9", 175.026, 73.881],
  ["M9", 167.026, 61.881],
  ["M9", 167.026, 67.881],
  ["M9", 167.026, 73.881],
  ["M9", 231.026, 61.881],
  ["M9", 231.026, 67.881],
  ["M9", 231.026, 73.881],
  ["M9", 223.026, 61.881],
  ["M9", 223.026, 67.881],
  ["M9", 223.026, 73.881],
  ["M9", 279.026, 61.881],
  ["M9", 279.026, 67.881],
  ["M9", 279.026, 73.881],
  ["M9", 271.026, 61.881],
  ["M9", 271.026, 67.881],
  ["M9", 271.026, 73.881],
  ["M9", 327.026, 61.881],
  ["M9", 327.026, 67.881],
  ["M9", 327.026, 73.881],
  ["M9", 319.026, 61.881],
  ["M9", 319.026, 67.881],
  ["M9", 319.026, 73.881],
  ["M9", 375.026, 61.881],
  ["M9", 375.026, 67.881],
  ["M9", 375.026, 73.881],
  ["M9", 367.026, 61.881],
  ["M9", 367.026, 67.881],
  ["M9", 367.026, 73.881],
  ["M9", 431.026, 61.881],
  ["M9", 431.026, 67.881],
  ["M9", 431.026, 73.881],
  ["M9", 423.026, 61.881],
  ["M9", 423.026, 67.881],
  ["M9", 423.026, 73.881],
  ["M9", 479.026, 61.881],
  ["M9", 479.026, 67.881],
  ["M9", 479.026, 73.881],
  ["M9", 471.026, 61.881],
  ["M9", 471.026, 67.881],
  ["M9", 471.026, 73.881]
]
sources.VSS = [
  ["M9", 51.026, 11.881],
  ["M9", 51.026, 17.881],
  ["M9", 51.026, 23.881],
  ["M9", 43.026, 11.881],
  ["M9", 43.026, 17.881],
  ["M9", 43.026, 23.881],
  ["M9", 107.026, 11.881],
  ["M9", 107.026, 17.881],
  ["M9", 107.026, 23.881],
  ["M9", 99.026, 11.881],
  ["M9", 99.026, 17.881],
  ["M9", 99.026, 23.881],
  ["M9", 155.026, 11.881],
  ["M9", 155.026, 17.881],
  ["M9", 155.026, 23.881],
  ["M9", 147.026, 11.881],
  ["M9", 147.026, 17.881],
  ["M9", 147.026, 23.881],
  ["M9", 203.026, 11.881],
  ["M9", 203.026, 17.881],
  ["M9", 203.026, 23.881],
  ["M9", 195.026, 11.881],
  ["M9", 195.026, 17.881],
  ["M9", 195.026, 23.881],
  ["M9", 251.026, 11.881],
  ["M9", 251.026, 17.881],
  ["M9", 251.026, 23.881],
  ["M9", 243.026, 11.881],
  ["M9", 243.026, 17.881],
  ["M9", 243.026, 23.881],
  ["M9", 307.026, 11.881],
  ["M9", 307.026, 17.881],
  ["M9", 307.026, 23.881],
  ["M9", 299.026, 11.881],
  ["M9", 299.026, 17.881],
  ["M9", 299.026, 23.881],
  ["M9", 355.026, 11.881],
  ["M9", 355.026, 17.881],
  ["M9", 355.026, 23.881],
  ["M9", 347.026, 11.881],
  ["M9", 347.026, 17.881],
  ["M9", 347.026, 23.881],
  ["M9", 403.026, 11.881],
  ["M9", 403.026, 17.881],
  ["M9", 403.026, 23.881],
  ["M9", 395.026, 11.881],
  ["M9", 395.026, 17.881],
  ["M9", 395.026, 23.881],
  ["M9", 451.026, 11.881],
  ["M9", 451.026, 17.881],
  ["M9", 451.026, 23.881],
  ["M9", 443.026, 11.881],
  ["M9", 443.026, 17.881],
  ["M9", 443.026, 23.881],
  ["M9", 51.026, 61.881],
  ["M9", 51.026, 67.881],
  ["M9", 51.026, 73.881],
  ["M9", 43.026, 61.881],
  ["M9", 43.026, 67.881],
  ["M9", 43.026, 73.881],
  ["M9", 107.026, 61.881],
  ["M9", 107.026, 67.881],
  ["M9", 107.026, 73.881],
  ["M9", 99.026, 61.881],
  ["M9", 99.026, 67.881],
  ["M9", 99.026, 73.881],
  ["M9", 155.026, 61.881],
  ["M9", 155.026, 67.881],
  ["M9", 155.026, 73.881],
  ["M9", 147.026, 61.881],
  ["M9", 147.026, 67.881],
  ["M9", 147.026, 73.881],
  ["M9", 203.026, 61.881],
  ["M9", 203.026, 67.881],
  ["M9", 203.026, 73.881],
  ["M9", 195.026, 61.881],
  ["M9", 195.026, 67.881],
  ["M9", 195.026, 73.881],
  ["M9", 251.026, 61.881],
  ["M9", 251.026, 67.881],
  ["M9", 251.026, 73.881],
  ["M9", 243.026, 61.881],
  ["M9", 243.026, 67.881],
  ["M9", 243.026, 73.881],
  ["M9", 307.026, 61.881],
  ["M9", 307.026, 67.881],
  ["M9", 307.026, 73.881],
  ["M9", 299.026, 61.881],
  ["M9", 299.026, 67.881],
  ["M9", 299.026, 73.881],
  ["M9", 355.026, 61.881],
  ["M9", 355.026, 67.881],
  ["M9", 355.026, 73.881],
  ["M9", 347.026, 61.881],
  ["M9", 347.026, 67.881],
  ["M9", 347.026, 73.881],
  ["M9", 403.026, 61.881],
  ["M9", 403.026, 67.881],
  ["M9", 403.026, 73.881],
  ["M9", 395.026, 61.881],
  ["M9", 395.026, 67.881],
  ["M9", 395.026, 73.881],
  ["M9", 451.026, 61.881],
  ["M9", 451.026, 67.881],
  ["M9", 451.026, 73.881],
  ["M9", 443.026, 61.881],
  ["M9", 443.026, 67.881],
  ["M9", 443.026, 73.881]
]
