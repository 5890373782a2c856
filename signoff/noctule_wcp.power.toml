# ------------------------------------------------------------------
# noctule_wcp.power.toml  Supply bumps as sign-off feed points
# ------------------------------------------------------------------

# Generated file: written by flow/power_sources.tcl (make power_sources)
# from the floorplan database, with the bump map of flow/bumps.tcl.
# make power_sources_check fails where this copy differs from the
# floorplan of the build. Points on the M9 straps under each 16 um
# pad: layer, x, y in um.
# Die: 444.833 x 75.820 um.

[power]
sources.VDD = [
  ["M9", 31.026, 6.910],
  ["M9", 31.026, 12.910],
  ["M9", 31.026, 18.910],
  ["M9", 23.026, 6.910],
  ["M9", 23.026, 12.910],
  ["M9", 23.026, 18.910],
  ["M9", 79.026, 6.910],
  ["M9", 79.026, 12.910],
  ["M9", 79.026, 18.910],
  ["M9", 71.026, 6.910],
  ["M9", 71.026, 12.910],
  ["M9", 71.026, 18.910],
  ["M9", 127.026, 6.910],
  ["M9", 127.026, 12.910],
  ["M9", 127.026, 18.910],
  ["M9", 119.026, 6.910],
  ["M9", 119.026, 12.910],
  ["M9", 119.026, 18.910],
  ["M9", 175.026, 6.910],
  ["M9", 175.026, 12.910],
  ["M9", 175.026, 18.910],
  ["M9", 167.026, 6.910],
  ["M9", 167.026, 12.910],
  ["M9", 167.026, 18.910],
  ["M9", 231.026, 6.910],
  ["M9", 231.026, 12.910],
  ["M9", 231.026, 18.910],
  ["M9", 223.026, 6.910],
  ["M9", 223.026, 12.910],
  ["M9", 223.026, 18.910],
  ["M9", 279.026, 6.910],
  ["M9", 279.026, 12.910],
  ["M9", 279.026, 18.910],
  ["M9", 271.026, 6.910],
  ["M9", 271.026, 12.910],
  ["M9", 271.026, 18.910],
  ["M9", 327.026, 6.910],
  ["M9", 327.026, 12.910],
  ["M9", 327.026, 18.910],
  ["M9", 319.026, 6.910],
  ["M9", 319.026, 12.910],
  ["M9", 319.026, 18.910],
  ["M9", 375.026, 6.910],
  ["M9", 375.026, 12.910],
  ["M9", 375.026, 18.910],
  ["M9", 367.026, 6.910],
  ["M9", 367.026, 12.910],
  ["M9", 367.026, 18.910],
  ["M9", 431.026, 6.910],
  ["M9", 431.026, 12.910],
  ["M9", 431.026, 18.910],
  ["M9", 423.026, 6.910],
  ["M9", 423.026, 12.910],
  ["M9", 423.026, 18.910],
  ["M9", 31.026, 56.910],
  ["M9", 31.026, 62.910],
  ["M9", 31.026, 68.910],
  ["M9", 23.026, 56.910],
  ["M9", 23.026, 62.910],
  ["M9", 23.026, 68.910],
  ["M9", 79.026, 56.910],
  ["M9", 79.026, 62.910],
  ["M9", 79.026, 68.910],
  ["M9", 71.026, 56.910],
  ["M9", 71.026, 62.910],
  ["M9", 71.026, 68.910],
  ["M9", 127.026, 56.910],
  ["M9", 127.026, 62.910],
  ["M9", 127.026, 68.910],
  ["M9", 119.026, 56.910],
  ["M9", 119.026, 62.910],
  ["M9", 119.026, 68.910],
  ["M9", 175.026, 56.910],
  ["M9", 175.026, 62.910],
  ["M9", 175.026, 68.910],
  ["M9", 167.026, 56.910],
  ["M9", 167.026, 62.910],
  ["M9", 167.026, 68.910],
  ["M9", 231.026, 56.910],
  ["M9", 231.026, 62.910],
  ["M9", 231.026, 68.910],
  ["M9", 223.026, 56.910],
  ["M9", 223.026, 62.910],
  ["M9", 223.026, 68.910],
  ["M9", 279.026, 56.910],
  ["M9", 279.026, 62.910],
  ["M9", 279.026, 68.910],
  ["M9", 271.026, 56.910],
  ["M9", 271.026, 62.910],
  ["M9", 271.026, 68.910],
  ["M9", 327.026, 56.910],
  ["M9", 327.026, 62.910],
  ["M9", 327.026, 68.910],
  ["M9", 319.026, 56.910],
  ["M9", 319.026, 62.910],
  ["M9", 319.026, 68.910],
  ["M9", 375.026, 56.910],
  ["M9", 375.026, 62.910],
  ["M9", 375.026, 68.910],
  ["M9", 367.026, 56.910],
  ["M9", 367.026, 62.910],
  ["M9", 367.026, 68.910],
  ["M9", 431.026, 56.910],
  ["M9", 431.026, 62.910],
  ["M9", 431.026, 68.910],
  ["M9", 423.026, 56.910],
  ["M9", 423.026, 62.910],
  ["M9", 423.026, 68.910]
]
sources.VSS = [
  ["M9", 51.026, 6.910],
  ["M9", 51.026, 12.910],
  ["M9", 51.026, 18.910],
  ["M9", 43.026, 6.910],
  ["M9", 43.026, 12.910],
  ["M9", 43.026, 18.910],
  ["M9", 107.026, 6.910],
  ["M9", 107.026, 12.910],
  ["M9", 107.026, 18.910],
  ["M9", 99.026, 6.910],
  ["M9", 99.026, 12.910],
  ["M9", 99.026, 18.910],
  ["M9", 155.026, 6.910],
  ["M9", 155.026, 12.910],
  ["M9", 155.026, 18.910],
  ["M9", 147.026, 6.910],
  ["M9", 147.026, 12.910],
  ["M9", 147.026, 18.910],
  ["M9", 203.026, 6.910],
  ["M9", 203.026, 12.910],
  ["M9", 203.026, 18.910],
  ["M9", 195.026, 6.910],
  ["M9", 195.026, 12.910],
  ["M9", 195.026, 18.910],
  ["M9", 251.026, 6.910],
  ["M9", 251.026, 12.910],
  ["M9", 251.026, 18.910],
  ["M9", 243.026, 6.910],
  ["M9", 243.026, 12.910],
  ["M9", 243.026, 18.910],
  ["M9", 307.026, 6.910],
  ["M9", 307.026, 12.910],
  ["M9", 307.026, 18.910],
  ["M9", 299.026, 6.910],
  ["M9", 299.026, 12.910],
  ["M9", 299.026, 18.910],
  ["M9", 355.026, 6.910],
  ["M9", 355.026, 12.910],
  ["M9", 355.026, 18.910],
  ["M9", 347.026, 6.910],
  ["M9", 347.026, 12.910],
  ["M9", 347.026, 18.910],
  ["M9", 403.026, 6.910],
  ["M9", 403.026, 12.910],
  ["M9", 403.026, 18.910],
  ["M9", 395.026, 6.910],
  ["M9", 395.026, 12.910],
  ["M9", 395.026, 18.910],
  ["M9", 51.026, 56.910],
  ["M9", 51.026, 62.910],
  ["M9", 51.026, 68.910],
  ["M9", 43.026, 56.910],
  ["M9", 43.026, 62.910],
  ["M9", 43.026, 68.910],
  ["M9", 107.026, 56.910],
  ["M9", 107.026, 62.910],
  ["M9", 107.026, 68.910],
  ["M9", 99.026, 56.910],
  ["M9", 99.026, 62.910],
  ["M9", 99.026, 68.910],
  ["M9", 155.026, 56.910],
  ["M9", 155.026, 62.910],
  ["M9", 155.026, 68.910],
  ["M9", 147.026, 56.910],
  ["M9", 147.026, 62.910],
  ["M9", 147.026, 68.910],
  ["M9", 203.026, 56.910],
  ["M9", 203.026, 62.910],
  ["M9", 203.026, 68.910],
  ["M9", 195.026, 56.910],
  ["M9", 195.026, 62.910],
  ["M9", 195.026, 68.910],
  ["M9", 251.026, 56.910],
  ["M9", 251.026, 62.910],
  ["M9", 251.026, 68.910],
  ["M9", 243.026, 56.910],
  ["M9", 243.026, 62.910],
  ["M9", 243.026, 68.910],
  ["M9", 307.026, 56.910],
  ["M9", 307.026, 62.910],
  ["M9", 307.026, 68.910],
  ["M9", 299.026, 56.910],
  ["M9", 299.026, 62.910],
  ["M9", 299.026, 68.910],
  ["M9", 355.026, 56.910],
  ["M9", 355.026, 62.910],
  ["M9", 355.026, 68.910],
  ["M9", 347.026, 56.910],
  ["M9", 347.026, 62.910],
  ["M9", 347.026, 68.910],
  ["M9", 403.026, 56.910],
  ["M9", 403.026, 62.910],
  ["M9", 403.026, 68.910],
  ["M9", 395.026, 56.910],
  ["M9", 395.026, 62.910],
  ["M9", 395.026, 68.910]
]
