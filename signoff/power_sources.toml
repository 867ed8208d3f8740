# power_sources.toml    Bump feed points, written by scripts/power_sources.tcl

[power]
sources.VDD = [
  ["M9", 18.953, 14.660],
  ["M9", 68.953, 14.660],
  ["M9", 118.953, 14.660],
  ["M9", 168.953, 14.660],
  ["M9", 218.953, 14.660],
  ["M9", 268.953, 14.660],
  ["M9", 18.953, 64.660],
  ["M9", 68.953, 64.660],
  ["M9", 118.953, 64.660],
  ["M9", 168.953, 64.660],
  ["M9", 218.953, 64.660],
  ["M9", 268.953, 64.660],
  ["M9", 18.953, 114.660],
  ["M9", 68.953, 114.660],
  ["M9", 118.953, 114.660],
  ["M9", 168.953, 114.660],
  ["M9", 218.953, 114.660],
  ["M9", 268.953, 114.660],
  ["M9", 18.953, 164.660],
  ["M9", 68.953, 164.660],
  ["M9", 118.953, 164.660],
  ["M9", 168.953, 164.660],
  ["M9", 218.953, 164.660],
  ["M9", 268.953, 164.660]
]
sources.VSS = [
  ["M9", 40.753, 39.660],
  ["M9", 90.753, 39.660],
  ["M9", 140.753, 39.660],
  ["M9", 190.753, 39.660],
  ["M9", 240.753, 39.660],
  ["M9", 290.753, 39.660],
  ["M9", 40.753, 89.660],
  ["M9", 90.753, 89.660],
  ["M9", 140.753, 89.660],
  ["M9", 190.753, 89.660],
  ["M9", 240.753, 89.660],
  ["M9", 290.753, 89.660],
  ["M9", 40.753, 139.660],
  ["M9", 90.753, 139.660],
  ["M9", 140.753, 139.660],
  ["M9", 190.753, 139.660],
  ["M9", 240.753, 139.660],
  ["M9", 290.753, 139.660],
  ["M9", 40.753, 189.660],
  ["M9", 90.753, 189.660],
  ["M9", 140.753, 189.660],
  ["M9", 190.753, 189.660],
  ["M9", 240.753, 189.660],
  ["M9", 290.753, 189.660]
]
