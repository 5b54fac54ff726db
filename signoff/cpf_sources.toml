# ==============================================================================
# cpf_sources.toml: bump feed points, written by flow/bumps.tcl
# ==============================================================================

[power]
sources.VDD = [
  ["M9", 17.160, 20.680],
  ["M9", 17.160, 24.680],
  ["M9", 17.160, 28.680],
  ["M9", 17.160, 32.680],
  ["M9", 20.160, 32.680],
  ["M9", 77.160, 20.680],
  ["M9", 77.160, 24.680],
  ["M9", 77.160, 28.680],
  ["M9", 77.160, 32.680],
  ["M9", 65.160, 20.680],
  ["M9", 65.160, 24.680],
  ["M9", 65.160, 28.680],
  ["M9", 65.160, 32.680],
  ["M9", 125.160, 20.680],
  ["M9", 125.160, 24.680],
  ["M9", 125.160, 28.680],
  ["M9", 125.160, 32.680],
  ["M9", 113.160, 20.680],
  ["M9", 113.160, 24.680],
  ["M9", 113.160, 28.680],
  ["M9", 113.160, 32.680],
  ["M9", 128.160, 20.680],
  ["M9", 128.160, 24.680],
  ["M9", 128.160, 28.680],
  ["M9", 128.160, 32.680],
  ["M9", 173.160, 20.680],
  ["M9", 173.160, 24.680],
  ["M9", 173.160, 28.680],
  ["M9", 173.160, 32.680],
  ["M9", 176.160, 20.680],
  ["M9", 176.160, 24.680],
  ["M9", 176.160, 28.680],
  ["M9", 176.160, 32.680],
  ["M9", 53.160, 70.680],
  ["M9", 53.160, 74.680],
  ["M9", 53.160, 78.680],
  ["M9", 53.160, 82.680],
  ["M9", 41.160, 70.680],
  ["M9", 41.160, 74.680],
  ["M9", 41.160, 78.680],
  ["M9", 41.160, 82.680],
  ["M9", 44.160, 70.680],
  ["M9", 44.160, 74.680],
  ["M9", 44.160, 78.680],
  ["M9", 44.160, 82.680],
  ["M9", 101.160, 70.680],
  ["M9", 101.160, 74.680],
  ["M9", 101.160, 78.680],
  ["M9", 101.160, 82.680],
  ["M9", 89.160, 70.680],
  ["M9", 89.160, 74.680],
  ["M9", 89.160, 78.680],
  ["M9", 89.160, 82.680],
  ["M9", 92.160, 70.680],
  ["M9", 92.160, 74.680],
  ["M9", 92.160, 78.680],
  ["M9", 92.160, 82.680],
  ["M9", 149.160, 70.680],
  ["M9", 149.160, 74.680],
  ["M9", 149.160, 78.680],
  ["M9", 149.160, 82.680],
  ["M9", 137.175, 70.680],
  ["M9", 137.175, 74.680],
  ["M9", 137.175, 78.680],
  ["M9", 137.175, 82.680],
  ["M9", 17.160, 120.680],
  ["M9", 17.160, 124.680],
  ["M9", 17.160, 128.680],
  ["M9", 17.160, 132.680],
  ["M9", 20.160, 120.680],
  ["M9", 20.160, 124.680],
  ["M9", 77.160, 120.680],
  ["M9", 77.160, 124.680],
  ["M9", 77.160, 128.680],
  ["M9", 77.160, 132.680],
  ["M9", 65.160, 120.680],
  ["M9", 65.160, 124.680],
  ["M9", 65.160, 128.680],
  ["M9", 65.160, 132.680],
  ["M9", 125.160, 120.680],
  ["M9", 125.160, 124.680],
  ["M9", 125.160, 128.680],
  ["M9", 125.160, 132.680],
  ["M9", 113.160, 120.680],
  ["M9", 113.160, 124.680],
  ["M9", 113.160, 128.680],
  ["M9", 113.160, 132.680],
  ["M9", 173.160, 120.680],
  ["M9", 173.160, 124.680],
  ["M9", 173.160, 128.680],
  ["M9", 173.160, 132.680],
  ["M9", 164.160, 120.680],
  ["M9", 164.160, 124.680],
]
sources.VSS = [
  ["M9", 47.160, 20.680],
  ["M9", 47.160, 24.680],
  ["M9", 47.160, 28.680],
  ["M9", 47.160, 32.680],
  ["M9", 38.160, 32.680],
  ["M9", 95.160, 20.680],
  ["M9", 95.160, 24.680],
  ["M9", 95.160, 28.680],
  ["M9", 95.160, 32.680],
  ["M9", 98.160, 32.680],
  ["M9", 143.160, 20.680],
  ["M9", 143.160, 24.680],
  ["M9", 143.160, 28.680],
  ["M9", 143.160, 32.680],
  ["M9", 146.160, 20.680],
  ["M9", 146.160, 24.680],
  ["M9", 146.160, 28.680],
  ["M9", 146.160, 32.680],
  ["M9", 23.160, 70.680],
  ["M9", 23.160, 74.680],
  ["M9", 23.160, 78.680],
  ["M9", 23.160, 82.680],
  ["M9", 26.160, 70.680],
  ["M9", 26.160, 74.680],
  ["M9", 26.160, 78.680],
  ["M9", 26.160, 82.680],
  ["M9", 14.160, 70.680],
  ["M9", 14.160, 74.680],
  ["M9", 14.160, 78.680],
  ["M9", 14.160, 82.680],
  ["M9", 71.160, 70.680],
  ["M9", 71.160, 74.680],
  ["M9", 71.160, 78.680],
  ["M9", 71.160, 82.680],
  ["M9", 119.160, 70.680],
  ["M9", 119.160, 74.680],
  ["M9", 119.160, 78.680],
  ["M9", 119.160, 82.680],
  ["M9", 167.160, 70.680],
  ["M9", 167.160, 74.680],
  ["M9", 167.160, 78.680],
  ["M9", 167.160, 82.680],
  ["M9", 47.160, 120.680],
  ["M9", 47.160, 124.680],
  ["M9", 47.160, 128.680],
  ["M9", 47.160, 132.680],
  ["M9", 38.160, 120.680],
  ["M9", 38.160, 124.680],
  ["M9", 95.160, 120.680],
  ["M9", 95.160, 124.680],
  ["M9", 95.160, 128.680],
  ["M9", 95.160, 132.680],
  ["M9", 98.160, 120.680],
  ["M9", 98.160, 124.680],
  ["M9", 143.160, 120.680],
  ["M9", 143.160, 124.680],
  ["M9", 143.160, 128.680],
  ["M9", 143.160, 132.680],
]
