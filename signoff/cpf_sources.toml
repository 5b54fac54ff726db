# ==============================================================================
# cpf_sources.toml: bump feed points, written by flow/bumps.tcl
# ==============================================================================

[power]
sources.VDD = [
  ["M9", 17.160, 18.250],
  ["M9", 17.160, 22.250],
  ["M9", 17.160, 26.250],
  ["M9", 17.160, 30.250],
  ["M9", 65.160, 18.250],
  ["M9", 65.160, 22.250],
  ["M9", 65.160, 26.250],
  ["M9", 65.160, 30.250],
  ["M9", 125.160, 18.250],
  ["M9", 125.160, 22.250],
  ["M9", 125.160, 26.250],
  ["M9", 125.160, 30.250],
  ["M9", 113.160, 18.250],
  ["M9", 113.160, 22.250],
  ["M9", 113.160, 26.250],
  ["M9", 113.160, 30.250],
  ["M9", 173.160, 18.250],
  ["M9", 173.160, 22.250],
  ["M9", 173.160, 26.250],
  ["M9", 173.160, 30.250],
  ["M9", 161.160, 18.250],
  ["M9", 161.160, 22.250],
  ["M9", 161.160, 26.250],
  ["M9", 161.160, 30.250],
  ["M9", 41.160, 68.250],
  ["M9", 41.160, 72.250],
  ["M9", 41.160, 76.250],
  ["M9", 41.160, 80.250],
  ["M9", 100.367, 68.250],
  ["M9", 100.367, 72.250],
  ["M9", 100.367, 76.250],
  ["M9", 100.367, 80.250],
  ["M9", 89.160, 68.250],
  ["M9", 89.160, 72.250],
  ["M9", 89.160, 76.250],
  ["M9", 89.160, 80.250],
  ["M9", 149.160, 68.250],
  ["M9", 149.160, 72.250],
  ["M9", 149.160, 76.250],
  ["M9", 149.160, 80.250],
  ["M9", 137.160, 68.250],
  ["M9", 137.160, 72.250],
  ["M9", 137.160, 76.250],
  ["M9", 137.160, 80.250],
  ["M9", 17.160, 118.250],
  ["M9", 17.160, 122.250],
  ["M9", 17.160, 126.250],
  ["M9", 17.160, 130.250],
  ["M9", 65.160, 118.250],
  ["M9", 65.160, 122.250],
  ["M9", 65.160, 126.250],
  ["M9", 65.160, 130.250],
  ["M9", 125.160, 118.250],
  ["M9", 125.160, 122.250],
  ["M9", 125.160, 126.250],
  ["M9", 125.160, 130.250],
  ["M9", 113.160, 118.250],
  ["M9", 113.160, 122.250],
  ["M9", 113.160, 126.250],
  ["M9", 113.160, 130.250],
  ["M9", 173.160, 118.250],
  ["M9", 173.160, 122.250],
  ["M9", 173.160, 126.250],
  ["M9", 173.160, 130.250],
  ["M9", 161.160, 118.250],
  ["M9", 161.160, 122.250],
  ["M9", 161.160, 126.250],
  ["M9", 161.160, 130.250],
]
sources.VSS = [
  ["M9", 47.160, 18.250],
  ["M9", 47.160, 22.250],
  ["M9", 47.160, 26.250],
  ["M9", 47.160, 30.250],
  ["M9", 35.160, 18.250],
  ["M9", 35.160, 22.250],
  ["M9", 35.160, 26.250],
  ["M9", 35.160, 30.250],
  ["M9", 95.160, 18.250],
  ["M9", 95.160, 22.250],
  ["M9", 95.160, 26.250],
  ["M9", 95.160, 30.250],
  ["M9", 143.160, 18.250],
  ["M9", 143.160, 22.250],
  ["M9", 143.160, 26.250],
  ["M9", 143.160, 30.250],
  ["M9", 23.160, 68.250],
  ["M9", 23.160, 72.250],
  ["M9", 23.160, 76.250],
  ["M9", 23.160, 80.250],
  ["M9", 11.160, 68.250],
  ["M9", 11.160, 72.250],
  ["M9", 11.160, 76.250],
  ["M9", 11.160, 80.250],
  ["M9", 71.160, 68.250],
  ["M9", 71.160, 72.250],
  ["M9", 71.160, 76.250],
  ["M9", 71.160, 80.250],
  ["M9", 59.367, 68.250],
  ["M9", 59.367, 72.250],
  ["M9", 59.367, 76.250],
  ["M9", 59.367, 80.250],
  ["M9", 119.160, 68.250],
  ["M9", 119.160, 72.250],
  ["M9", 119.160, 76.250],
  ["M9", 119.160, 80.250],
  ["M9", 167.160, 68.250],
  ["M9", 167.160, 72.250],
  ["M9", 167.160, 76.250],
  ["M9", 167.160, 80.250],
  ["M9", 47.160, 118.250],
  ["M9", 47.160, 122.250],
  ["M9", 47.160, 126.250],
  ["M9", 47.160, 130.250],
  ["M9", 35.160, 118.250],
  ["M9", 35.160, 122.250],
  ["M9", 35.160, 126.250],
  ["M9", 35.160, 130.250],
  ["M9", 95.160, 118.250],
  ["M9", 95.160, 122.250],
  ["M9", 95.160, 126.250],
  ["M9", 95.160, 130.250],
  ["M9", 143.160, 118.250],
  ["M9", 143.160, 122.250],
  ["M9", 143.160, 126.250],
  ["M9", 143.160, 130.250],
]
