# ------------------------------------------------------------------
# noctule_wcp_compact.power.toml Supply bumps as sign-off feed points
# ------------------------------------------------------------------

# Generated file: written by flow/power_sources.tcl (make power_sources)
# from the floorplan database, with the bump map of flow/bumps.tcl.
# make power_sources_check fails where this copy differs from the
# floorplan of the build. Points on the M9 straps under each 16 um
# pad: layer, x, y in um.
# Die: 396.266 x 67.724 um.

[power]
sources.VDD = [
  ["M9", 31.026, 2.862],
  ["M9", 31.026, 8.862],
  ["M9", 31.026, 14.862],
  ["M9", 23.026, 2.862],
  ["M9", 23.026, 8.862],
  ["M9", 23.026, 14.862],
  ["M9", 79.026, 2.862],
  ["M9", 79.026, 8.862],
  ["M9", 79.026, 14.862],
  ["M9", 71.026, 2.862],
  ["M9", 71.026, 8.862],
  ["M9", 71.026, 14.862],
  ["M9", 127.026, 2.862],
  ["M9", 127.026, 8.862],
  ["M9", 127.026, 14.862],
  ["M9", 119.026, 2.862],
  ["M9", 119.026, 8.862],
  ["M9", 119.026, 14.862],
  ["M9", 175.026, 2.862],
  ["M9", 175.026, 8.862],
  ["M9", 175.026, 14.862],
  ["M9", 167.026, 2.862],
  ["M9", 167.026, 8.862],
  ["M9", 167.026, 14.862],
  ["M9", 231.026, 2.862],
  ["M9", 231.026, 8.862],
  ["M9", 231.026, 14.862],
  ["M9", 223.026, 2.862],
  ["M9", 223.026, 8.862],
  ["M9", 223.026, 14.862],
  ["M9", 279.026, 2.862],
  ["M9", 279.026, 8.862],
  ["M9", 279.026, 14.862],
  ["M9", 271.026, 2.862],
  ["M9", 271.026, 8.862],
  ["M9", 271.026, 14.862],
  ["M9", 327.026, 2.862],
  ["M9", 327.026, 8.862],
  ["M9", 327.026, 14.862],
  ["M9", 319.026, 2.862],
  ["M9", 319.026, 8.862],
  ["M9", 319.026, 14.862],
  ["M9", 375.026, 2.862],
  ["M9", 375.026, 8.862],
  ["M9", 375.026, 14.862],
  ["M9", 367.026, 2.862],
  ["M9", 367.026, 8.862],
  ["M9", 367.026, 14.862],
  ["M9", 31.026, 52.862],
  ["M9", 31.026, 58.862],
  ["M9", 31.026, 64.862],
  ["M9", 23.026, 52.862],
  ["M9", 23.026, 58.862],
  ["M9", 23.026, 64.862],
  ["M9", 79.026, 52.862],
  ["M9", 79.026, 58.862],
  ["M9", 79.026, 64.862],
  ["M9", 71.026, 52.862],
  ["M9", 71.026, 58.862],
  ["M9", 71.026, 64.862],
  ["M9", 127.026, 52.862],
  ["M9", 127.026, 58.862],
  ["M9", 127.026, 64.862],
  ["M9", 119.026, 52.862],
  ["M9", 119.026, 58.862],
  ["M9", 119.026, 64.862],
  ["M9", 175.026, 52.862],
  ["M9", 175.026, 58.862],
  ["M9", 175.026, 64.862],
  ["M9", 167.026, 52.862],
  ["M9", 167.026, 58.862],
  ["M9", 167.026, 64.862],
  ["M9", 231.026, 52.862],
  ["M9", 231.026, 58.862],
  ["M9", 231.026, 64.862],
  ["M9", 223.026, 52.862],
  ["M9", 223.026, 58.862],
  ["M9", 223.026, 64.862],
  ["M9", 279.026, 52.862],
  ["M9", 279.026, 58.862],
  ["M9", 279.026, 64.862],
  ["M9", 271.026, 52.862],
  ["M9", 271.026, 58.862],
  ["M9", 271.026, 64.862],
  ["M9", 327.026, 52.862],
  ["M9", 327.026, 58.862],
  ["M9", 327.026, 64.862],
  ["M9", 319.026, 52.862],
  ["M9", 319.026, 58.862],
  ["M9", 319.026, 64.862],
  ["M9", 375.026, 52.862],
  ["M9", 375.026, 58.862],
  ["M9", 375.026, 64.862],
  ["M9", 367.026, 52.862],
  ["M9", 367.026, 58.862],
  ["M9", 367.026, 64.862]
]
sources.VSS = [
  ["M9", 51.026, 2.862],
  ["M9", 51.026, 8.862],
  ["M9", 51.026, 14.862],
  ["M9", 43.026, 2.862],
  ["M9", 43.026, 8.862],
  ["M9", 43.026, 14.862],
  ["M9", 107.026, 2.862],
  ["M9", 107.026, 8.862],
  ["M9", 107.026, 14.862],
  ["M9", 99.026, 2.862],
  ["M9", 99.026, 8.862],
  ["M9", 99.026, 14.862],
  ["M9", 155.026, 2.862],
  ["M9", 155.026, 8.862],
  ["M9", 155.026, 14.862],
  ["M9", 147.026, 2.862],
  ["M9", 147.026, 8.862],
  ["M9", 147.026, 14.862],
  ["M9", 203.026, 2.862],
  ["M9", 203.026, 8.862],
  ["M9", 203.026, 14.862],
  ["M9", 195.026, 2.862],
  ["M9", 195.026, 8.862],
  ["M9", 195.026, 14.862],
  ["M9", 251.026, 2.862],
  ["M9", 251.026, 8.862],
  ["M9", 251.026, 14.862],
  ["M9", 243.026, 2.862],
  ["M9", 243.026, 8.862],
  ["M9", 243.026, 14.862],
  ["M9", 307.026, 2.862],
  ["M9", 307.026, 8.862],
  ["M9", 307.026, 14.862],
  ["M9", 299.026, 2.862],
  ["M9", 299.026, 8.862],
  ["M9", 299.026, 14.862],
  ["M9", 355.026, 2.862],
  ["M9", 355.026, 8.862],
  ["M9", 355.026, 14.862],
  ["M9", 347.026, 2.862],
  ["M9", 347.026, 8.862],
  ["M9", 347.026, 14.862],
  ["M9", 51.026, 52.862],
  ["M9", 51.026, 58.862],
  ["M9", 51.026, 64.862],
  ["M9", 43.026, 52.862],
  ["M9", 43.026, 58.862],
  ["M9", 43.026, 64.862],
  ["M9", 107.026, 52.862],
  ["M9", 107.026, 58.862],
  ["M9", 107.026, 64.862],
  ["M9", 99.026, 52.862],
  ["M9", 99.026, 58.862],
  ["M9", 99.026, 64.862],
  ["M9", 155.026, 52.862],
  ["M9", 155.026, 58.862],
  ["M9", 155.026, 64.862],
  ["M9", 147.026, 52.862],
  ["M9", 147.026, 58.862],
  ["M9", 147.026, 64.862],
  ["M9", 203.026, 52.862],
  ["M9", 203.026, 58.862],
  ["M9", 203.026, 64.862],
  ["M9", 195.026, 52.862],
  ["M9", 195.026, 58.862],
  ["M9", 195.026, 64.862],
  ["M9", 251.026, 52.862],
  ["M9", 251.026, 58.862],
  ["M9", 251.026, 64.862],
  ["M9", 243.026, 52.862],
  ["M9", 243.026, 58.862],
  ["M9", 243.026, 64.862],
  ["M9", 307.026, 52.862],
  ["M9", 307.026, 58.862],
  ["M9", 307.026, 64.862],
  ["M9", 299.026, 52.862],
  ["M9", 299.026, 58.862],
  ["M9", 299.026, 64.862],
  ["M9", 355.026, 52.862],
  ["M9", 355.026, 58.862],
  ["M9", 355.026, 64.862],
  ["M9", 347.026, 52.862],
  ["M9", 347.026, 58.862],
  ["M9", 347.026, 64.862]
]
