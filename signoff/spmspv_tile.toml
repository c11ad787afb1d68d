include = "signoff/spmspv_tile.limits.toml"
design = "designs/spmspv_tile.json"

[files]
synth = "build/spmspv_tile/synth/spmspv_tile.v"
def = "build/spmspv_tile/pnr/results/asap7/spmspv_tile/base/6_final.def"
gds = "build/spmspv_tile/pnr/results/asap7/spmspv_tile/base/6_final.gds"

# supply feeds
# The engine's M8 mesh over each tile row has the pitch of the tile's M6
# straps, so every M6 strap, VDD and VSS by turns 3.24 um apart, lies under
# an M8 strap of its own net, with via stacks through the engine's M7 pairs
# every 5.4 um along it. The tile's drop is counted from those points. They
# are printed by flow/spmspv_tile/power_sources.tcl from the tile's grid.
[power]
sources.VDD = [
  ["M6", 2.7, 5.240], ["M6", 8.1, 5.240], ["M6", 13.5, 5.240], ["M6", 18.9, 5.240], ["M6", 24.3, 5.240],
  ["M6", 29.7, 5.240], ["M6", 35.1, 5.240], ["M6", 40.5, 5.240], ["M6", 45.9, 5.240], ["M6", 51.3, 5.240],
  ["M6", 56.7, 5.240], ["M6", 62.1, 5.240], ["M6", 67.5, 5.240], ["M6", 72.9, 5.240], ["M6", 78.3, 5.240],
  ["M6", 83.7, 5.240], ["M6", 89.1, 5.240], ["M6", 94.5, 5.240], ["M6", 99.9, 5.240], ["M6", 105.3, 5.240],
  ["M6", 110.7, 5.240], ["M6", 116.1, 5.240], ["M6", 121.5, 5.240], ["M6", 126.9, 5.240], ["M6", 132.3, 5.240],
  ["M6", 137.7, 5.240], ["M6", 143.1, 5.240], ["M6", 148.5, 5.240], ["M6", 153.9, 5.240], ["M6", 2.7, 11.720],
  ["M6", 8.1, 11.720], ["M6", 13.5, 11.720], ["M6", 18.9, 11.720], ["M6", 24.3, 11.720], ["M6", 29.7, 11.720],
  ["M6", 35.1, 11.720], ["M6", 40.5, 11.720], ["M6", 45.9, 11.720], ["M6", 51.3, 11.720], ["M6", 56.7, 11.720],
  ["M6", 62.1, 11.720], ["M6", 67.5, 11.720], ["M6", 72.9, 11.720], ["M6", 78.3, 11.720], ["M6", 83.7, 11.720],
  ["M6", 89.1, 11.720], ["M6", 94.5, 11.720], ["M6", 99.9, 11.720], ["M6", 105.3, 11.720], ["M6", 110.7, 11.720],
  ["M6", 116.1, 11.720], ["M6", 121.5, 11.720], ["M6", 126.9, 11.720], ["M6", 132.3, 11.720], ["M6", 137.7, 11.720],
  ["M6", 143.1, 11.720], ["M6", 148.5, 11.720], ["M6", 153.9, 11.720], ["M6", 2.7, 18.200], ["M6", 8.1, 18.200],
  ["M6", 13.5, 18.200], ["M6", 18.9, 18.200], ["M6", 24.3, 18.200], ["M6", 29.7, 18.200], ["M6", 35.1, 18.200],
  ["M6", 40.5, 18.200], ["M6", 45.9, 18.200], ["M6", 51.3, 18.200], ["M6", 56.7, 18.200], ["M6", 62.1, 18.200],
  ["M6", 67.5, 18.200], ["M6", 72.9, 18.200], ["M6", 78.3, 18.200], ["M6", 83.7, 18.200], ["M6", 89.1, 18.200],
  ["M6", 94.5, 18.200], ["M6", 99.9, 18.200], ["M6", 105.3, 18.200], ["M6", 110.7, 18.200], ["M6", 116.1, 18.200],
  ["M6", 121.5, 18.200], ["M6", 126.9, 18.200], ["M6", 132.3, 18.200], ["M6", 137.7, 18.200], ["M6", 143.1, 18.200],
  ["M6", 148.5, 18.200], ["M6", 153.9, 18.200], ["M6", 2.7, 24.680], ["M6", 8.1, 24.680], ["M6", 13.5, 24.680],
  ["M6", 18.9, 24.680], ["M6", 24.3, 24.680], ["M6", 29.7, 24.680], ["M6", 35.1, 24.680], ["M6", 40.5, 24.680],
  ["M6", 45.9, 24.680], ["M6", 51.3, 24.680], ["M6", 56.7, 24.680], ["M6", 62.1, 24.680], ["M6", 67.5, 24.680],
  ["M6", 72.9, 24.680], ["M6", 78.3, 24.680], ["M6", 83.7, 24.680], ["M6", 89.1, 24.680], ["M6", 94.5, 24.680],
  ["M6", 99.9, 24.680], ["M6", 105.3, 24.680], ["M6", 110.7, 24.680], ["M6", 116.1, 24.680], ["M6", 121.5, 24.680],
  ["M6", 126.9, 24.680], ["M6", 132.3, 24.680], ["M6", 137.7, 24.680], ["M6", 143.1, 24.680], ["M6", 148.5, 24.680],
  ["M6", 153.9, 24.680], ["M6", 2.7, 31.160], ["M6", 8.1, 31.160], ["M6", 13.5, 31.160], ["M6", 18.9, 31.160],
  ["M6", 24.3, 31.160], ["M6", 29.7, 31.160], ["M6", 35.1, 31.160], ["M6", 40.5, 31.160], ["M6", 45.9, 31.160],
  ["M6", 51.3, 31.160], ["M6", 56.7, 31.160], ["M6", 62.1, 31.160], ["M6", 67.5, 31.160], ["M6", 72.9, 31.160],
  ["M6", 78.3, 31.160], ["M6", 83.7, 31.160], ["M6", 89.1, 31.160], ["M6", 94.5, 31.160], ["M6", 99.9, 31.160],
  ["M6", 105.3, 31.160], ["M6", 110.7, 31.160], ["M6", 116.1, 31.160], ["M6", 121.5, 31.160], ["M6", 126.9, 31.160],
  ["M6", 132.3, 31.160], ["M6", 137.7, 31.160], ["M6", 143.1, 31.160], ["M6", 148.5, 31.160], ["M6", 153.9, 31.160],
  ["M6", 2.7, 37.640], ["M6", 8.1, 37.640], ["M6", 13.5, 37.640], ["M6", 18.9, 37.640], ["M6", 24.3, 37.640],
  ["M6", 29.7, 37.640], ["M6", 35.1, 37.640], ["M6", 40.5, 37.640], ["M6", 45.9, 37.640], ["M6", 51.3, 37.640],
  ["M6", 56.7, 37.640], ["M6", 62.1, 37.640], ["M6", 67.5, 37.640], ["M6", 72.9, 37.640], ["M6", 78.3, 37.640],
  ["M6", 83.7, 37.640], ["M6", 89.1, 37.640], ["M6", 94.5, 37.640], ["M6", 99.9, 37.640], ["M6", 105.3, 37.640],
  ["M6", 110.7, 37.640], ["M6", 116.1, 37.640], ["M6", 121.5, 37.640], ["M6", 126.9, 37.640], ["M6", 132.3, 37.640],
  ["M6", 137.7, 37.640], ["M6", 143.1, 37.640], ["M6", 148.5, 37.640], ["M6", 153.9, 37.640], ["M6", 2.7, 44.120],
  ["M6", 8.1, 44.120], ["M6", 13.5, 44.120], ["M6", 18.9, 44.120], ["M6", 24.3, 44.120], ["M6", 29.7, 44.120],
  ["M6", 35.1, 44.120], ["M6", 40.5, 44.120], ["M6", 45.9, 44.120], ["M6", 51.3, 44.120], ["M6", 56.7, 44.120],
  ["M6", 62.1, 44.120], ["M6", 67.5, 44.120], ["M6", 72.9, 44.120], ["M6", 78.3, 44.120], ["M6", 83.7, 44.120],
  ["M6", 89.1, 44.120], ["M6", 94.5, 44.120], ["M6", 99.9, 44.120], ["M6", 105.3, 44.120], ["M6", 110.7, 44.120],
  ["M6", 116.1, 44.120], ["M6", 121.5, 44.120], ["M6", 126.9, 44.120], ["M6", 132.3, 44.120], ["M6", 137.7, 44.120],
  ["M6", 143.1, 44.120], ["M6", 148.5, 44.120], ["M6", 153.9, 44.120], ["M6", 2.7, 50.600], ["M6", 8.1, 50.600],
  ["M6", 13.5, 50.600], ["M6", 18.9, 50.600], ["M6", 24.3, 50.600], ["M6", 29.7, 50.600], ["M6", 35.1, 50.600],
  ["M6", 40.5, 50.600], ["M6", 45.9, 50.600], ["M6", 51.3, 50.600], ["M6", 56.7, 50.600], ["M6", 62.1, 50.600],
  ["M6", 67.5, 50.600], ["M6", 72.9, 50.600], ["M6", 78.3, 50.600], ["M6", 83.7, 50.600], ["M6", 89.1, 50.600],
  ["M6", 94.5, 50.600], ["M6", 99.9, 50.600], ["M6", 105.3, 50.600], ["M6", 110.7, 50.600], ["M6", 116.1, 50.600],
  ["M6", 121.5, 50.600], ["M6", 126.9, 50.600], ["M6", 132.3, 50.600], ["M6", 137.7, 50.600], ["M6", 143.1, 50.600],
  ["M6", 148.5, 50.600], ["M6", 153.9, 50.600], ["M6", 2.7, 57.080], ["M6", 8.1, 57.080], ["M6", 13.5, 57.080],
  ["M6", 18.9, 57.080], ["M6", 24.3, 57.080], ["M6", 29.7, 57.080], ["M6", 35.1, 57.080], ["M6", 40.5, 57.080],
  ["M6", 45.9, 57.080], ["M6", 51.3, 57.080], ["M6", 56.7, 57.080], ["M6", 62.1, 57.080], ["M6", 67.5, 57.080],
  ["M6", 72.9, 57.080], ["M6", 78.3, 57.080], ["M6", 83.7, 57.080], ["M6", 89.1, 57.080], ["M6", 94.5, 57.080],
  ["M6", 99.9, 57.080], ["M6", 105.3, 57.080], ["M6", 110.7, 57.080], ["M6", 116.1, 57.080], ["M6", 121.5, 57.080],
  ["M6", 126.9, 57.080], ["M6", 132.3, 57.080], ["M6", 137.7, 57.080], ["M6", 143.1, 57.080], ["M6", 148.5, 57.080],
  ["M6", 153.9, 57.080], ["M6", 2.7, 63.560], ["M6", 8.1, 63.560], ["M6", 13.5, 63.560], ["M6", 18.9, 63.560],
  ["M6", 24.3, 63.560], ["M6", 29.7, 63.560], ["M6", 35.1, 63.560], ["M6", 40.5, 63.560], ["M6", 45.9, 63.560],
  ["M6", 51.3, 63.560], ["M6", 56.7, 63.560], ["M6", 62.1, 63.560], ["M6", 67.5, 63.560], ["M6", 72.9, 63.560],
  ["M6", 78.3, 63.560], ["M6", 83.7, 63.560], ["M6", 89.1, 63.560], ["M6", 94.5, 63.560], ["M6", 99.9, 63.560],
  ["M6", 105.3, 63.560], ["M6", 110.7, 63.560], ["M6", 116.1, 63.560], ["M6", 121.5, 63.560], ["M6", 126.9, 63.560],
  ["M6", 132.3, 63.560], ["M6", 137.7, 63.560], ["M6", 143.1, 63.560], ["M6", 148.5, 63.560], ["M6", 153.9, 63.560],
  ["M6", 2.7, 70.040], ["M6", 8.1, 70.040], ["M6", 13.5, 70.040], ["M6", 18.9, 70.040], ["M6", 24.3, 70.040],
  ["M6", 29.7, 70.040], ["M6", 35.1, 70.040], ["M6", 40.5, 70.040], ["M6", 45.9, 70.040], ["M6", 51.3, 70.040],
  ["M6", 56.7, 70.040], ["M6", 62.1, 70.040], ["M6", 67.5, 70.040], ["M6", 72.9, 70.040], ["M6", 78.3, 70.040],
  ["M6", 83.7, 70.040], ["M6", 89.1, 70.040], ["M6", 94.5, 70.040], ["M6", 99.9, 70.040], ["M6", 105.3, 70.040],
  ["M6", 110.7, 70.040], ["M6", 116.1, 70.040], ["M6", 121.5, 70.040], ["M6", 126.9, 70.040], ["M6", 132.3, 70.040],
  ["M6", 137.7, 70.040], ["M6", 143.1, 70.040], ["M6", 148.5, 70.040], ["M6", 153.9, 70.040], ["M6", 2.7, 76.520],
  ["M6", 8.1, 76.520], ["M6", 13.5, 76.520], ["M6", 18.9, 76.520], ["M6", 24.3, 76.520], ["M6", 29.7, 76.520],
  ["M6", 35.1, 76.520], ["M6", 40.5, 76.520], ["M6", 45.9, 76.520], ["M6", 51.3, 76.520], ["M6", 56.7, 76.520],
  ["M6", 62.1, 76.520], ["M6", 67.5, 76.520], ["M6", 72.9, 76.520], ["M6", 78.3, 76.520], ["M6", 83.7, 76.520],
  ["M6", 89.1, 76.520], ["M6", 94.5, 76.520], ["M6", 99.9, 76.520], ["M6", 105.3, 76.520], ["M6", 110.7, 76.520],
  ["M6", 116.1, 76.520], ["M6", 121.5, 76.520], ["M6", 126.9, 76.520], ["M6", 132.3, 76.520], ["M6", 137.7, 76.520],
  ["M6", 143.1, 76.520], ["M6", 148.5, 76.520], ["M6", 153.9, 76.520], ["M6", 2.7, 83.000], ["M6", 8.1, 83.000],
  ["M6", 13.5, 83.000], ["M6", 18.9, 83.000], ["M6", 24.3, 83.000], ["M6", 29.7, 83.000], ["M6", 35.1, 83.000],
  ["M6", 40.5, 83.000], ["M6", 45.9, 83.000], ["M6", 51.3, 83.000], ["M6", 56.7, 83.000], ["M6", 62.1, 83.000],
  ["M6", 67.5, 83.000], ["M6", 72.9, 83.000], ["M6", 78.3, 83.000], ["M6", 83.7, 83.000], ["M6", 89.1, 83.000],
  ["M6", 94.5, 83.000], ["M6", 99.9, 83.000], ["M6", 105.3, 83.000], ["M6", 110.7, 83.000], ["M6", 116.1, 83.000],
  ["M6", 121.5, 83.000], ["M6", 126.9, 83.000], ["M6", 132.3, 83.000], ["M6", 137.7, 83.000], ["M6", 143.1, 83.000],
  ["M6", 148.5, 83.000], ["M6", 153.9, 83.000], ["M6", 2.7, 89.480], ["M6", 8.1, 89.480], ["M6", 13.5, 89.480],
  ["M6", 18.9, 89.480], ["M6", 24.3, 89.480], ["M6", 29.7, 89.480], ["M6", 35.1, 89.480], ["M6", 40.5, 89.480],
  ["M6", 45.9, 89.480], ["M6", 51.3, 89.480], ["M6", 56.7, 89.480], ["M6", 62.1, 89.480], ["M6", 67.5, 89.480],
  ["M6", 72.9, 89.480], ["M6", 78.3, 89.480], ["M6", 83.7, 89.480], ["M6", 89.1, 89.480], ["M6", 94.5, 89.480],
  ["M6", 99.9, 89.480], ["M6", 105.3, 89.480], ["M6", 110.7, 89.480], ["M6", 116.1, 89.480], ["M6", 121.5, 89.480],
  ["M6", 126.9, 89.480], ["M6", 132.3, 89.480], ["M6", 137.7, 89.480], ["M6", 143.1, 89.480], ["M6", 148.5, 89.480],
  ["M6", 153.9, 89.480], ["M6", 2.7, 95.960], ["M6", 8.1, 95.960], ["M6", 13.5, 95.960], ["M6", 18.9, 95.960],
  ["M6", 24.3, 95.960], ["M6", 29.7, 95.960], ["M6", 35.1, 95.960], ["M6", 40.5, 95.960], ["M6", 45.9, 95.960],
  ["M6", 51.3, 95.960], ["M6", 56.7, 95.960], ["M6", 62.1, 95.960], ["M6", 67.5, 95.960], ["M6", 72.9, 95.960],
  ["M6", 78.3, 95.960], ["M6", 83.7, 95.960], ["M6", 89.1, 95.960], ["M6", 94.5, 95.960], ["M6", 99.9, 95.960],
  ["M6", 105.3, 95.960], ["M6", 110.7, 95.960], ["M6", 116.1, 95.960], ["M6", 121.5, 95.960], ["M6", 126.9, 95.960],
  ["M6", 132.3, 95.960], ["M6", 137.7, 95.960], ["M6", 143.1, 95.960], ["M6", 148.5, 95.960], ["M6", 153.9, 95.960],
  ["M6", 2.7, 102.440], ["M6", 8.1, 102.440], ["M6", 13.5, 102.440], ["M6", 18.9, 102.440], ["M6", 24.3, 102.440],
  ["M6", 29.7, 102.440], ["M6", 35.1, 102.440], ["M6", 40.5, 102.440], ["M6", 45.9, 102.440], ["M6", 51.3, 102.440],
  ["M6", 56.7, 102.440], ["M6", 62.1, 102.440], ["M6", 67.5, 102.440], ["M6", 72.9, 102.440], ["M6", 78.3, 102.440],
  ["M6", 83.7, 102.440], ["M6", 89.1, 102.440], ["M6", 94.5, 102.440], ["M6", 99.9, 102.440], ["M6", 105.3, 102.440],
  ["M6", 110.7, 102.440], ["M6", 116.1, 102.440], ["M6", 121.5, 102.440], ["M6", 126.9, 102.440], ["M6", 132.3, 102.440],
  ["M6", 137.7, 102.440], ["M6", 143.1, 102.440], ["M6", 148.5, 102.440], ["M6", 153.9, 102.440],
]
sources.VSS = [
  ["M6", 2.7, 2.000], ["M6", 8.1, 2.000], ["M6", 13.5, 2.000], ["M6", 18.9, 2.000], ["M6", 24.3, 2.000],
  ["M6", 29.7, 2.000], ["M6", 35.1, 2.000], ["M6", 40.5, 2.000], ["M6", 45.9, 2.000], ["M6", 51.3, 2.000],
  ["M6", 56.7, 2.000], ["M6", 62.1, 2.000], ["M6", 67.5, 2.000], ["M6", 72.9, 2.000], ["M6", 78.3, 2.000],
  ["M6", 83.7, 2.000], ["M6", 89.1, 2.000], ["M6", 94.5, 2.000], ["M6", 99.9, 2.000], ["M6", 105.3, 2.000],
  ["M6", 110.7, 2.000], ["M6", 116.1, 2.000], ["M6", 121.5, 2.000], ["M6", 126.9, 2.000], ["M6", 132.3, 2.000],
  ["M6", 137.7, 2.000], ["M6", 143.1, 2.000], ["M6", 148.5, 2.000], ["M6", 153.9, 2.000], ["M6", 2.7, 8.480],
  ["M6", 8.1, 8.480], ["M6", 13.5, 8.480], ["M6", 18.9, 8.480], ["M6", 24.3, 8.480], ["M6", 29.7, 8.480],
  ["M6", 35.1, 8.480], ["M6", 40.5, 8.480], ["M6", 45.9, 8.480], ["M6", 51.3, 8.480], ["M6", 56.7, 8.480],
  ["M6", 62.1, 8.480], ["M6", 67.5, 8.480], ["M6", 72.9, 8.480], ["M6", 78.3, 8.480], ["M6", 83.7, 8.480],
  ["M6", 89.1, 8.480], ["M6", 94.5, 8.480], ["M6", 99.9, 8.480], ["M6", 105.3, 8.480], ["M6", 110.7, 8.480],
  ["M6", 116.1, 8.480], ["M6", 121.5, 8.480], ["M6", 126.9, 8.480], ["M6", 132.3, 8.480], ["M6", 137.7, 8.480],
  ["M6", 143.1, 8.480], ["M6", 148.5, 8.480], ["M6", 153.9, 8.480], ["M6", 2.7, 14.960], ["M6", 8.1, 14.960],
  ["M6", 13.5, 14.960], ["M6", 18.9, 14.960], ["M6", 24.3, 14.960], ["M6", 29.7, 14.960], ["M6", 35.1, 14.960],
  ["M6", 40.5, 14.960], ["M6", 45.9, 14.960], ["M6", 51.3, 14.960], ["M6", 56.7, 14.960], ["M6", 62.1, 14.960],
  ["M6", 67.5, 14.960], ["M6", 72.9, 14.960], ["M6", 78.3, 14.960], ["M6", 83.7, 14.960], ["M6", 89.1, 14.960],
  ["M6", 94.5, 14.960], ["M6", 99.9, 14.960], ["M6", 105.3, 14.960], ["M6", 110.7, 14.960], ["M6", 116.1, 14.960],
  ["M6", 121.5, 14.960], ["M6", 126.9, 14.960], ["M6", 132.3, 14.960], ["M6", 137.7, 14.960], ["M6", 143.1, 14.960],
  ["M6", 148.5, 14.960], ["M6", 153.9, 14.960], ["M6", 2.7, 21.440], ["M6", 8.1, 21.440], ["M6", 13.5, 21.440],
  ["M6", 18.9, 21.440], ["M6", 24.3, 21.440], ["M6", 29.7, 21.440], ["M6", 35.1, 21.440], ["M6", 40.5, 21.440],
  ["M6", 45.9, 21.440], ["M6", 51.3, 21.440], ["M6", 56.7, 21.440], ["M6", 62.1, 21.440], ["M6", 67.5, 21.440],
  ["M6", 72.9, 21.440], ["M6", 78.3, 21.440], ["M6", 83.7, 21.440], ["M6", 89.1, 21.440], ["M6", 94.5, 21.440],
  ["M6", 99.9, 21.440], ["M6", 105.3, 21.440], ["M6", 110.7, 21.440], ["M6", 116.1, 21.440], ["M6", 121.5, 21.440],
  ["M6", 126.9, 21.440], ["M6", 132.3, 21.440], ["M6", 137.7, 21.440], ["M6", 143.1, 21.440], ["M6", 148.5, 21.440],
  ["M6", 153.9, 21.440], ["M6", 2.7, 27.920], ["M6", 8.1, 27.920], ["M6", 13.5, 27.920], ["M6", 18.9, 27.920],
  ["M6", 24.3, 27.920], ["M6", 29.7, 27.920], ["M6", 35.1, 27.920], ["M6", 40.5, 27.920], ["M6", 45.9, 27.920],
  ["M6", 51.3, 27.920], ["M6", 56.7, 27.920], ["M6", 62.1, 27.920], ["M6", 67.5, 27.920], ["M6", 72.9, 27.920],
  ["M6", 78.3, 27.920], ["M6", 83.7, 27.920], ["M6", 89.1, 27.920], ["M6", 94.5, 27.920], ["M6", 99.9, 27.920],
  ["M6", 105.3, 27.920], ["M6", 110.7, 27.920], ["M6", 116.1, 27.920], ["M6", 121.5, 27.920], ["M6", 126.9, 27.920],
  ["M6", 132.3, 27.920], ["M6", 137.7, 27.920], ["M6", 143.1, 27.920], ["M6", 148.5, 27.920], ["M6", 153.9, 27.920],
  ["M6", 2.7, 34.400], ["M6", 8.1, 34.400], ["M6", 13.5, 34.400], ["M6", 18.9, 34.400], ["M6", 24.3, 34.400],
  ["M6", 29.7, 34.400], ["M6", 35.1, 34.400], ["M6", 40.5, 34.400], ["M6", 45.9, 34.400], ["M6", 51.3, 34.400],
  ["M6", 56.7, 34.400], ["M6", 62.1, 34.400], ["M6", 67.5, 34.400], ["M6", 72.9, 34.400], ["M6", 78.3, 34.400],
  ["M6", 83.7, 34.400], ["M6", 89.1, 34.400], ["M6", 94.5, 34.400], ["M6", 99.9, 34.400], ["M6", 105.3, 34.400],
  ["M6", 110.7, 34.400], ["M6", 116.1, 34.400], ["M6", 121.5, 34.400], ["M6", 126.9, 34.400], ["M6", 132.3, 34.400],
  ["M6", 137.7, 34.400], ["M6", 143.1, 34.400], ["M6", 148.5, 34.400], ["M6", 153.9, 34.400], ["M6", 2.7, 40.880],
  ["M6", 8.1, 40.880], ["M6", 13.5, 40.880], ["M6", 18.9, 40.880], ["M6", 24.3, 40.880], ["M6", 29.7, 40.880],
  ["M6", 35.1, 40.880], ["M6", 40.5, 40.880], ["M6", 45.9, 40.880], ["M6", 51.3, 40.880], ["M6", 56.7, 40.880],
  ["M6", 62.1, 40.880], ["M6", 67.5, 40.880], ["M6", 72.9, 40.880], ["M6", 78.3, 40.880], ["M6", 83.7, 40.880],
  ["M6", 89.1, 40.880], ["M6", 94.5, 40.880], ["M6", 99.9, 40.880], ["M6", 105.3, 40.880], ["M6", 110.7, 40.880],
  ["M6", 116.1, 40.880], ["M6", 121.5, 40.880], ["M6", 126.9, 40.880], ["M6", 132.3, 40.880], ["M6", 137.7, 40.880],
  ["M6", 143.1, 40.880], ["M6", 148.5, 40.880], ["M6", 153.9, 40.880], ["M6", 2.7, 47.360], ["M6", 8.1, 47.360],
  ["M6", 13.5, 47.360], ["M6", 18.9, 47.360], ["M6", 24.3, 47.360], ["M6", 29.7, 47.360], ["M6", 35.1, 47.360],
  ["M6", 40.5, 47.360], ["M6", 45.9, 47.360], ["M6", 51.3, 47.360], ["M6", 56.7, 47.360], ["M6", 62.1, 47.360],
  ["M6", 67.5, 47.360], ["M6", 72.9, 47.360], ["M6", 78.3, 47.360], ["M6", 83.7, 47.360], ["M6", 89.1, 47.360],
  ["M6", 94.5, 47.360], ["M6", 99.9, 47.360], ["M6", 105.3, 47.360], ["M6", 110.7, 47.360], ["M6", 116.1, 47.360],
  ["M6", 121.5, 47.360], ["M6", 126.9, 47.360], ["M6", 132.3, 47.360], ["M6", 137.7, 47.360], ["M6", 143.1, 47.360],
  ["M6", 148.5, 47.360], ["M6", 153.9, 47.360], ["M6", 2.7, 53.840], ["M6", 8.1, 53.840], ["M6", 13.5, 53.840],
  ["M6", 18.9, 53.840], ["M6", 24.3, 53.840], ["M6", 29.7, 53.840], ["M6", 35.1, 53.840], ["M6", 40.5, 53.840],
  ["M6", 45.9, 53.840], ["M6", 51.3, 53.840], ["M6", 56.7, 53.840], ["M6", 62.1, 53.840], ["M6", 67.5, 53.840],
  ["M6", 72.9, 53.840], ["M6", 78.3, 53.840], ["M6", 83.7, 53.840], ["M6", 89.1, 53.840], ["M6", 94.5, 53.840],
  ["M6", 99.9, 53.840], ["M6", 105.3, 53.840], ["M6", 110.7, 53.840], ["M6", 116.1, 53.840], ["M6", 121.5, 53.840],
  ["M6", 126.9, 53.840], ["M6", 132.3, 53.840], ["M6", 137.7, 53.840], ["M6", 143.1, 53.840], ["M6", 148.5, 53.840],
  ["M6", 153.9, 53.840], ["M6", 2.7, 60.320], ["M6", 8.1, 60.320], ["M6", 13.5, 60.320], ["M6", 18.9, 60.320],
  ["M6", 24.3, 60.320], ["M6", 29.7, 60.320], ["M6", 35.1, 60.320], ["M6", 40.5, 60.320], ["M6", 45.9, 60.320],
  ["M6", 51.3, 60.320], ["M6", 56.7, 60.320], ["M6", 62.1, 60.320], ["M6", 67.5, 60.320], ["M6", 72.9, 60.320],
  ["M6", 78.3, 60.320], ["M6", 83.7, 60.320], ["M6", 89.1, 60.320], ["M6", 94.5, 60.320], ["M6", 99.9, 60.320],
  ["M6", 105.3, 60.320], ["M6", 110.7, 60.320], ["M6", 116.1, 60.320], ["M6", 121.5, 60.320], ["M6", 126.9, 60.320],
  ["M6", 132.3, 60.320], ["M6", 137.7, 60.320], ["M6", 143.1, 60.320], ["M6", 148.5, 60.320], ["M6", 153.9, 60.320],
  ["M6", 2.7, 66.800], ["M6", 8.1, 66.800], ["M6", 13.5, 66.800], ["M6", 18.9, 66.800], ["M6", 24.3, 66.800],
  ["M6", 29.7, 66.800], ["M6", 35.1, 66.800], ["M6", 40.5, 66.800], ["M6", 45.9, 66.800], ["M6", 51.3, 66.800],
  ["M6", 56.7, 66.800], ["M6", 62.1, 66.800], ["M6", 67.5, 66.800], ["M6", 72.9, 66.800], ["M6", 78.3, 66.800],
  ["M6", 83.7, 66.800], ["M6", 89.1, 66.800], ["M6", 94.5, 66.800], ["M6", 99.9, 66.800], ["M6", 105.3, 66.800],
  ["M6", 110.7, 66.800], ["M6", 116.1, 66.800], ["M6", 121.5, 66.800], ["M6", 126.9, 66.800], ["M6", 132.3, 66.800],
  ["M6", 137.7, 66.800], ["M6", 143.1, 66.800], ["M6", 148.5, 66.800], ["M6", 153.9, 66.800], ["M6", 2.7, 73.280],
  ["M6", 8.1, 73.280], ["M6", 13.5, 73.280], ["M6", 18.9, 73.280], ["M6", 24.3, 73.280], ["M6", 29.7, 73.280],
  ["M6", 35.1, 73.280], ["M6", 40.5, 73.280], ["M6", 45.9, 73.280], ["M6", 51.3, 73.280], ["M6", 56.7, 73.280],
  ["M6", 62.1, 73.280], ["M6", 67.5, 73.280], ["M6", 72.9, 73.280], ["M6", 78.3, 73.280], ["M6", 83.7, 73.280],
  ["M6", 89.1, 73.280], ["M6", 94.5, 73.280], ["M6", 99.9, 73.280], ["M6", 105.3, 73.280], ["M6", 110.7, 73.280],
  ["M6", 116.1, 73.280], ["M6", 121.5, 73.280], ["M6", 126.9, 73.280], ["M6", 132.3, 73.280], ["M6", 137.7, 73.280],
  ["M6", 143.1, 73.280], ["M6", 148.5, 73.280], ["M6", 153.9, 73.280], ["M6", 2.7, 79.760], ["M6", 8.1, 79.760],
  ["M6", 13.5, 79.760], ["M6", 18.9, 79.760], ["M6", 24.3, 79.760], ["M6", 29.7, 79.760], ["M6", 35.1, 79.760],
  ["M6", 40.5, 79.760], ["M6", 45.9, 79.760], ["M6", 51.3, 79.760], ["M6", 56.7, 79.760], ["M6", 62.1, 79.760],
  ["M6", 67.5, 79.760], ["M6", 72.9, 79.760], ["M6", 78.3, 79.760], ["M6", 83.7, 79.760], ["M6", 89.1, 79.760],
  ["M6", 94.5, 79.760], ["M6", 99.9, 79.760], ["M6", 105.3, 79.760], ["M6", 110.7, 79.760], ["M6", 116.1, 79.760],
  ["M6", 121.5, 79.760], ["M6", 126.9, 79.760], ["M6", 132.3, 79.760], ["M6", 137.7, 79.760], ["M6", 143.1, 79.760],
  ["M6", 148.5, 79.760], ["M6", 153.9, 79.760], ["M6", 2.7, 86.240], ["M6", 8.1, 86.240], ["M6", 13.5, 86.240],
  ["M6", 18.9, 86.240], ["M6", 24.3, 86.240], ["M6", 29.7, 86.240], ["M6", 35.1, 86.240], ["M6", 40.5, 86.240],
  ["M6", 45.9, 86.240], ["M6", 51.3, 86.240], ["M6", 56.7, 86.240], ["M6", 62.1, 86.240], ["M6", 67.5, 86.240],
  ["M6", 72.9, 86.240], ["M6", 78.3, 86.240], ["M6", 83.7, 86.240], ["M6", 89.1, 86.240], ["M6", 94.5, 86.240],
  ["M6", 99.9, 86.240], ["M6", 105.3, 86.240], ["M6", 110.7, 86.240], ["M6", 116.1, 86.240], ["M6", 121.5, 86.240],
  ["M6", 126.9, 86.240], ["M6", 132.3, 86.240], ["M6", 137.7, 86.240], ["M6", 143.1, 86.240], ["M6", 148.5, 86.240],
  ["M6", 153.9, 86.240], ["M6", 2.7, 92.720], ["M6", 8.1, 92.720], ["M6", 13.5, 92.720], ["M6", 18.9, 92.720],
  ["M6", 24.3, 92.720], ["M6", 29.7, 92.720], ["M6", 35.1, 92.720], ["M6", 40.5, 92.720], ["M6", 45.9, 92.720],
  ["M6", 51.3, 92.720], ["M6", 56.7, 92.720], ["M6", 62.1, 92.720], ["M6", 67.5, 92.720], ["M6", 72.9, 92.720],
  ["M6", 78.3, 92.720], ["M6", 83.7, 92.720], ["M6", 89.1, 92.720], ["M6", 94.5, 92.720], ["M6", 99.9, 92.720],
  ["M6", 105.3, 92.720], ["M6", 110.7, 92.720], ["M6", 116.1, 92.720], ["M6", 121.5, 92.720], ["M6", 126.9, 92.720],
  ["M6", 132.3, 92.720], ["M6", 137.7, 92.720], ["M6", 143.1, 92.720], ["M6", 148.5, 92.720], ["M6", 153.9, 92.720],
  ["M6", 2.7, 99.200], ["M6", 8.1, 99.200], ["M6", 13.5, 99.200], ["M6", 18.9, 99.200], ["M6", 24.3, 99.200],
  ["M6", 29.7, 99.200], ["M6", 35.1, 99.200], ["M6", 40.5, 99.200], ["M6", 45.9, 99.200], ["M6", 51.3, 99.200],
  ["M6", 56.7, 99.200], ["M6", 62.1, 99.200], ["M6", 67.5, 99.200], ["M6", 72.9, 99.200], ["M6", 78.3, 99.200],
  ["M6", 83.7, 99.200], ["M6", 89.1, 99.200], ["M6", 94.5, 99.200], ["M6", 99.9, 99.200], ["M6", 105.3, 99.200],
  ["M6", 110.7, 99.200], ["M6", 116.1, 99.200], ["M6", 121.5, 99.200], ["M6", 126.9, 99.200], ["M6", 132.3, 99.200],
  ["M6", 137.7, 99.200], ["M6", 143.1, 99.200], ["M6", 148.5, 99.200], ["M6", 153.9, 99.200],
]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/spmspv_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmspv_tile.sdc"]

# port budgets against the spine registers, from the tile's constraints
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# out_valid ends at the merge queue's entry clock gates, and has a figure of
# its own (Implementation plan, Timing budgets)
[[timing.port]]
name = "out_valid"
output_ns = [0.0, 0.75]

# inputs that the tile never reads
[[allow]]
what = "unread_input"
names = ["bc_data[24]", "bc_data[25]", "bc_data[26]", "bc_data[27]", "bc_data[28]", "bc_data[29]"]
reason = "bits 29 to 24 of a vector beat are reserved and ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no PLL or reset synchronizer for test_mode to bypass, and scan_en alone opens its clock gate in shift"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_en only shifts them"

# coverage
[[coverage.exclude]]
module = "spmspv_accumulate"
text = ["default: begin"]
reason = "the drain state has five codes in three bits, and every state assignment names one of them, so the default arm only returns an unused code to IDLE"

# planted faults, each caught by the bench
[[fault]]
patch = "tests/faults/same_row_interlock.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/faults/two_cycle_grant.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/faults/tile_swap_at_pointer.patch"
fails = "bench:run/test=swap_uneven"
