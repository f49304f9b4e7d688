# Written by scripts/bump_sources.tcl from 3_pdn.odb: 21 VDD and 16 VSS bumps, 50 um pitch, 16 um pads
# make bump-sources writes it again from the grid; the copy here is what sign-off reads.

[power]
sources.VDD = [
  ["M9", 29.008, 18.000], ["M9", 29.008, 20.000], ["M9", 29.008, 22.000], ["M9", 29.008, 24.000],
  ["M9", 29.008, 26.000], ["M9", 29.008, 28.000], ["M9", 29.008, 30.000], ["M9", 29.008, 32.000],
  ["M9", 23.888, 18.000], ["M9", 23.888, 20.000], ["M9", 23.888, 22.000], ["M9", 23.888, 24.000],
  ["M9", 23.888, 26.000], ["M9", 23.888, 28.000], ["M9", 23.888, 30.000], ["M9", 23.888, 32.000],
  ["M9", 18.768, 18.000], ["M9", 18.768, 20.000], ["M9", 18.768, 22.000], ["M9", 18.768, 24.000],
  ["M9", 18.768, 26.000], ["M9", 18.768, 28.000], ["M9", 18.768, 30.000], ["M9", 18.768, 32.000],
  ["M9", 29.008, 68.000], ["M9", 29.008, 70.000], ["M9", 29.008, 72.000], ["M9", 29.008, 74.000],
  ["M9", 29.008, 76.000], ["M9", 29.008, 78.000], ["M9", 29.008, 80.000], ["M9", 29.008, 82.000],
  ["M9", 23.888, 68.000], ["M9", 23.888, 70.000], ["M9", 23.888, 72.000], ["M9", 23.888, 74.000],
  ["M9", 23.888, 76.000], ["M9", 23.888, 78.000], ["M9", 23.888, 80.000], ["M9", 23.888, 82.000],
  ["M9", 18.768, 68.000], ["M9", 18.768, 70.000], ["M9", 18.768, 72.000], ["M9", 18.768, 74.000],
  ["M9", 18.768, 76.000], ["M9", 18.768, 78.000], ["M9", 18.768, 80.000], ["M9", 18.768, 82.000],
  ["M9", 29.008, 118.000], ["M9", 29.008, 120.000], ["M9", 29.008, 122.000], ["M9", 29.008, 124.000],
  ["M9", 29.008, 126.000], ["M9", 29.008, 128.000], ["M9", 29.008, 130.000], ["M9", 29.008, 132.000],
  ["M9", 23.888, 118.000], ["M9", 23.888, 120.000], ["M9", 23.888, 122.000], ["M9", 23.888, 124.000],
  ["M9", 23.888, 126.000], ["M9", 23.888, 128.000], ["M9", 23.888, 130.000], ["M9", 23.888, 132.000],
  ["M9", 18.768, 118.000], ["M9", 18.768, 120.000], ["M9", 18.768, 122.000], ["M9", 18.768, 124.000],
  ["M9", 18.768, 126.000], ["M9", 18.768, 128.000], ["M9", 18.768, 130.000], ["M9", 18.768, 132.000],
  ["M9", 29.008, 168.000], ["M9", 29.008, 170.000], ["M9", 29.008, 172.000], ["M9", 29.008, 174.000],
  ["M9", 29.008, 176.000], ["M9", 29.008, 178.000], ["M9", 29.008, 180.000], ["M9", 29.008, 182.000],
  ["M9", 23.888, 168.000], ["M9", 23.888, 170.000], ["M9", 23.888, 172.000], ["M9", 23.888, 174.000],
  ["M9", 23.888, 176.000], ["M9", 23.888, 178.000], ["M9", 23.888, 180.000], ["M9", 23.888, 182.000],
  ["M9", 18.768, 168.000], ["M9", 18.768, 170.000], ["M9", 18.768, 172.000], ["M9", 18.768, 174.000],
  ["M9", 18.768, 176.000], ["M9", 18.768, 178.000], ["M9", 18.768, 180.000], ["M9", 18.768, 182.000],
  ["M9", 80.208, 18.000], ["M9", 80.208, 20.000], ["M9", 80.208, 22.000], ["M9", 80.208, 24.000],
  ["M9", 80.208, 26.000], ["M9", 80.208, 28.000], ["M9", 80.208, 30.000], ["M9", 80.208, 32.000],
  ["M9", 75.088, 18.000], ["M9", 75.088, 20.000], ["M9", 75.088, 22.000], ["M9", 75.088, 24.000],
  ["M9", 75.088, 26.000], ["M9", 75.088, 28.000], ["M9", 75.088, 30.000], ["M9", 75.088, 32.000],
  ["M9", 69.968, 18.000], ["M9", 69.968, 20.000], ["M9", 69.968, 22.000], ["M9", 69.968, 24.000],
  ["M9", 69.968, 26.000], ["M9", 69.968, 28.000], ["M9", 69.968, 30.000], ["M9", 69.968, 32.000],
  ["M9", 80.208, 68.000], ["M9", 80.208, 70.000], ["M9", 80.208, 72.000], ["M9", 80.208, 74.000],
  ["M9", 80.208, 76.000], ["M9", 80.208, 78.000], ["M9", 80.208, 80.000], ["M9", 80.208, 82.000],
  ["M9", 75.088, 68.000], ["M9", 75.088, 70.000], ["M9", 75.088, 72.000], ["M9", 75.088, 74.000],
  ["M9", 75.088, 76.000], ["M9", 75.088, 78.000], ["M9", 75.088, 80.000], ["M9", 75.088, 82.000],
  ["M9", 69.968, 68.000], ["M9", 69.968, 70.000], ["M9", 69.968, 72.000], ["M9", 69.968, 74.000],
  ["M9", 69.968, 76.000], ["M9", 69.968, 78.000], ["M9", 69.968, 80.000], ["M9", 69.968, 82.000],
  ["M9", 80.208, 118.000], ["M9", 80.208, 120.000], ["M9", 80.208, 122.000], ["M9", 80.208, 124.000],
  ["M9", 80.208, 126.000], ["M9", 80.208, 128.000], ["M9", 80.208, 130.000], ["M9", 80.208, 132.000],
  ["M9", 75.088, 118.000], ["M9", 75.088, 120.000], ["M9", 75.088, 122.000], ["M9", 75.088, 124.000],
  ["M9", 75.088, 126.000], ["M9", 75.088, 128.000], ["M9", 75.088, 130.000], ["M9", 75.088, 132.000],
  ["M9", 69.968, 118.000], ["M9", 69.968, 120.000], ["M9", 69.968, 122.000], ["M9", 69.968, 124.000],
  ["M9", 69.968, 126.000], ["M9", 69.968, 128.000], ["M9", 69.968, 130.000], ["M9", 69.968, 132.000],
  ["M9", 80.208, 168.000], ["M9", 80.208, 170.000], ["M9", 80.208, 172.000], ["M9", 80.208, 174.000],
  ["M9", 80.208, 176.000], ["M9", 80.208, 178.000], ["M9", 80.208, 180.000], ["M9", 80.208, 182.000],
  ["M9", 75.088, 168.000], ["M9", 75.088, 170.000], ["M9", 75.088, 172.000], ["M9", 75.088, 174.000],
  ["M9", 75.088, 176.000], ["M9", 75.088, 178.000], ["M9", 75.088, 180.000], ["M9", 75.088, 182.000],
  ["M9", 69.968, 168.000], ["M9", 69.968, 170.000], ["M9", 69.968, 172.000], ["M9", 69.968, 174.000],
  ["M9", 69.968, 176.000], ["M9", 69.968, 178.000], ["M9", 69.968, 180.000], ["M9", 69.968, 182.000],
  ["M9", 131.408, 18.000], ["M9", 131.408, 20.000], ["M9", 131.408, 22.000], ["M9", 131.408, 24.000],
  ["M9", 131.408, 26.000], ["M9", 131.408, 28.000], ["M9", 131.408, 30.000], ["M9", 131.408, 32.000],
  ["M9", 126.288, 18.000], ["M9", 126.288, 20.000], ["M9", 126.288, 22.000], ["M9", 126.288, 24.000],
  ["M9", 126.288, 26.000], ["M9", 126.288, 28.000], ["M9", 126.288, 30.000], ["M9", 126.288, 32.000],
  ["M9", 121.168, 18.000], ["M9", 121.168, 20.000], ["M9", 121.168, 22.000], ["M9", 121.168, 24.000],
  ["M9", 121.168, 26.000], ["M9", 121.168, 28.000], ["M9", 121.168, 30.000], ["M9", 121.168, 32.000],
  ["M9", 131.408, 68.000], ["M9", 131.408, 70.000], ["M9", 131.408, 72.000], ["M9", 131.408, 74.000],
  ["M9", 131.408, 76.000], ["M9", 131.408, 78.000], ["M9", 131.408, 80.000], ["M9", 131.408, 82.000],
  ["M9", 126.288, 68.000], ["M9", 126.288, 70.000], ["M9", 126.288, 72.000], ["M9", 126.288, 74.000],
  ["M9", 126.288, 76.000], ["M9", 126.288, 78.000], ["M9", 126.288, 80.000], ["M9", 126.288, 82.000],
  ["M9", 121.168, 68.000], ["M9", 121.168, 70.000], ["M9", 121.168, 72.000], ["M9", 121.168, 74.000],
  ["M9", 121.168, 76.000], ["M9", 121.168, 78.000], ["M9", 121.168, 80.000], ["M9", 121.168, 82.000],
  ["M9", 131.408, 118.000], ["M9", 131.408, 120.000], ["M9", 131.408, 122.000], ["M9", 131.408, 124.000],
  ["M9", 131.408, 126.000], ["M9", 131.408, 128.000], ["M9", 131.408, 130.000], ["M9", 131.408, 132.000],
  ["M9", 126.288, 118.000], ["M9", 126.288, 120.000], ["M9", 126.288, 122.000], ["M9", 126.288, 124.000],
  ["M9", 126.288, 126.000], ["M9", 126.288, 128.000], ["M9", 126.288, 130.000], ["M9", 126.288, 132.000],
  ["M9", 121.168, 118.000], ["M9", 121.168, 120.000], ["M9", 121.168, 122.000], ["M9", 121.168, 124.000],
  ["M9", 121.168, 126.000], ["M9", 121.168, 128.000], ["M9", 121.168, 130.000], ["M9", 121.168, 132.000],
  ["M9", 131.408, 168.000], ["M9", 131.408, 170.000], ["M9", 131.408, 172.000], ["M9", 131.408, 174.000],
  ["M9", 131.408, 176.000], ["M9", 131.408, 178.000], ["M9", 131.408, 180.000], ["M9", 131.408, 182.000],
  ["M9", 126.288, 168.000], ["M9", 126.288, 170.000], ["M9", 126.288, 172.000], ["M9", 126.288, 174.000],
  ["M9", 126.288, 176.000], ["M9", 126.288, 178.000], ["M9", 126.288, 180.000], ["M9", 126.288, 182.000],
  ["M9", 121.168, 168.000], ["M9", 121.168, 170.000], ["M9", 121.168, 172.000], ["M9", 121.168, 174.000],
  ["M9", 121.168, 176.000], ["M9", 121.168, 178.000], ["M9", 121.168, 180.000], ["M9", 121.168, 182.000],
  ["M9", 182.608, 18.000], ["M9", 182.608, 20.000], ["M9", 182.608, 22.000], ["M9", 182.608, 24.000],
  ["M9", 182.608, 26.000], ["M9", 182.608, 28.000], ["M9", 182.608, 30.000], ["M9", 182.608, 32.000],
  ["M9", 177.488, 18.000], ["M9", 177.488, 20.000], ["M9", 177.488, 22.000], ["M9", 177.488, 24.000],
  ["M9", 177.488, 26.000], ["M9", 177.488, 28.000], ["M9", 177.488, 30.000], ["M9", 177.488, 32.000],
  ["M9", 172.368, 18.000], ["M9", 172.368, 20.000], ["M9", 172.368, 22.000], ["M9", 172.368, 24.000],
  ["M9", 172.368, 26.000], ["M9", 172.368, 28.000], ["M9", 172.368, 30.000], ["M9", 172.368, 32.000],
  ["M9", 167.248, 18.000], ["M9", 167.248, 20.000], ["M9", 167.248, 22.000], ["M9", 167.248, 24.000],
  ["M9", 167.248, 26.000], ["M9", 167.248, 28.000], ["M9", 167.248, 30.000], ["M9", 167.248, 32.000],
  ["M9", 182.608, 68.000], ["M9", 182.608, 70.000], ["M9", 182.608, 72.000], ["M9", 182.608, 74.000],
  ["M9", 182.608, 76.000], ["M9", 182.608, 78.000], ["M9", 182.608, 80.000], ["M9", 182.608, 82.000],
  ["M9", 177.488, 68.000], ["M9", 177.488, 70.000], ["M9", 177.488, 72.000], ["M9", 177.488, 74.000],
  ["M9", 177.488, 76.000], ["M9", 177.488, 78.000], ["M9", 177.488, 80.000], ["M9", 177.488, 82.000],
  ["M9", 172.368, 68.000], ["M9", 172.368, 70.000], ["M9", 172.368, 72.000], ["M9", 172.368, 74.000],
  ["M9", 172.368, 76.000], ["M9", 172.368, 78.000], ["M9", 172.368, 80.000], ["M9", 172.368, 82.000],
  ["M9", 167.248, 68.000], ["M9", 167.248, 70.000], ["M9", 167.248, 72.000], ["M9", 167.248, 74.000],
  ["M9", 167.248, 76.000], ["M9", 167.248, 78.000], ["M9", 167.248, 80.000], ["M9", 167.248, 82.000],
  ["M9", 182.608, 117.922], ["M9", 182.608, 119.765], ["M9", 182.608, 121.608], ["M9", 182.608, 123.452],
  ["M9", 182.608, 125.295], ["M9", 182.608, 127.138], ["M9", 177.488, 117.922], ["M9", 177.488, 119.765],
  ["M9", 177.488, 121.608], ["M9", 177.488, 123.452], ["M9", 177.488, 125.295], ["M9", 177.488, 127.138],
  ["M9", 172.368, 117.922], ["M9", 172.368, 119.765], ["M9", 172.368, 121.608], ["M9", 172.368, 123.452],
  ["M9", 172.368, 125.295], ["M9", 172.368, 127.138], ["M9", 167.248, 117.922], ["M9", 167.248, 119.765],
  ["M9", 167.248, 121.608], ["M9", 167.248, 123.452], ["M9", 167.248, 125.295], ["M9", 167.248, 127.138],
  ["M9", 228.688, 18.000], ["M9", 228.688, 20.000], ["M9", 228.688, 22.000], ["M9", 228.688, 24.000],
  ["M9", 228.688, 26.000], ["M9", 228.688, 28.000], ["M9", 228.688, 30.000], ["M9", 228.688, 32.000],
  ["M9", 223.568, 18.000], ["M9", 223.568, 20.000], ["M9", 223.568, 22.000], ["M9", 223.568, 24.000],
  ["M9", 223.568, 26.000], ["M9", 223.568, 28.000], ["M9", 223.568, 30.000], ["M9", 223.568, 32.000],
  ["M9", 218.448, 18.000], ["M9", 218.448, 20.000], ["M9", 218.448, 22.000], ["M9", 218.448, 24.000],
  ["M9", 218.448, 26.000], ["M9", 218.448, 28.000], ["M9", 218.448, 30.000], ["M9", 218.448, 32.000],
  ["M9", 228.688, 68.000], ["M9", 228.688, 70.000], ["M9", 228.688, 72.000], ["M9", 228.688, 74.000],
  ["M9", 228.688, 76.000], ["M9", 228.688, 78.000], ["M9", 228.688, 80.000], ["M9", 228.688, 82.000],
  ["M9", 223.568, 68.000], ["M9", 223.568, 70.000], ["M9", 223.568, 72.000], ["M9", 223.568, 74.000],
  ["M9", 223.568, 76.000], ["M9", 223.568, 78.000], ["M9", 223.568, 80.000], ["M9", 223.568, 82.000],
  ["M9", 218.448, 68.000], ["M9", 218.448, 70.000], ["M9", 218.448, 72.000], ["M9", 218.448, 74.000],
  ["M9", 218.448, 76.000], ["M9", 218.448, 78.000], ["M9", 218.448, 80.000], ["M9", 218.448, 82.000],
  ["M9", 228.688, 117.922], ["M9", 228.688, 119.765], ["M9", 228.688, 121.608], ["M9", 228.688, 123.452],
  ["M9", 228.688, 125.295], ["M9", 228.688, 127.138], ["M9", 223.568, 117.922], ["M9", 223.568, 119.765],
  ["M9", 223.568, 121.608], ["M9", 223.568, 123.452], ["M9", 223.568, 125.295], ["M9", 223.568, 127.138],
  ["M9", 218.448, 117.922], ["M9", 218.448, 119.765], ["M9", 218.448, 121.608], ["M9", 218.448, 123.452],
  ["M9", 218.448, 125.295], ["M9", 218.448, 127.138], ["M9", 274.768, 18.000], ["M9", 274.768, 20.000],
  ["M9", 274.768, 22.000], ["M9", 274.768, 24.000], ["M9", 274.768, 26.000], ["M9", 274.768, 28.000],
  ["M9", 274.768, 30.000], ["M9", 274.768, 32.000], ["M9", 269.648, 18.000], ["M9", 269.648, 20.000],
  ["M9", 269.648, 22.000], ["M9", 269.648, 24.000], ["M9", 269.648, 26.000], ["M9", 269.648, 28.000],
  ["M9", 269.648, 30.000], ["M9", 269.648, 32.000], ["M9", 274.768, 68.000], ["M9", 274.768, 70.000],
  ["M9", 274.768, 72.000], ["M9", 274.768, 74.000], ["M9", 274.768, 76.000], ["M9", 274.768, 78.000],
  ["M9", 274.768, 80.000], ["M9", 274.768, 82.000], ["M9", 269.648, 68.000], ["M9", 269.648, 70.000],
  ["M9", 269.648, 72.000], ["M9", 269.648, 74.000], ["M9", 269.648, 76.000], ["M9", 269.648, 78.000],
  ["M9", 269.648, 80.000], ["M9", 269.648, 82.000], ["M9", 274.768, 117.922], ["M9", 274.768, 119.765],
  ["M9", 274.768, 121.608], ["M9", 274.768, 123.452], ["M9", 274.768, 125.295], ["M9", 274.768, 127.138],
  ["M9", 269.648, 117.922], ["M9", 269.648, 119.765], ["M9", 269.648, 121.608], ["M9", 269.648, 123.452],
  ["M9", 269.648, 125.295], ["M9", 269.648, 127.138],
]
sources.VSS = [
  ["M9", 57.168, 43.000], ["M9", 57.168, 45.000], ["M9", 57.168, 47.000], ["M9", 57.168, 49.000],
  ["M9", 57.168, 51.000], ["M9", 57.168, 53.000], ["M9", 57.168, 55.000], ["M9", 57.168, 57.000],
  ["M9", 52.048, 43.000], ["M9", 52.048, 45.000], ["M9", 52.048, 47.000], ["M9", 52.048, 49.000],
  ["M9", 52.048, 51.000], ["M9", 52.048, 53.000], ["M9", 52.048, 55.000], ["M9", 52.048, 57.000],
  ["M9", 46.928, 43.000], ["M9", 46.928, 45.000], ["M9", 46.928, 47.000], ["M9", 46.928, 49.000],
  ["M9", 46.928, 51.000], ["M9", 46.928, 53.000], ["M9", 46.928, 55.000], ["M9", 46.928, 57.000],
  ["M9", 57.168, 93.000], ["M9", 57.168, 95.000], ["M9", 57.168, 97.000], ["M9", 57.168, 99.000],
  ["M9", 57.168, 101.000], ["M9", 57.168, 103.000], ["M9", 57.168, 105.000], ["M9", 57.168, 107.000],
  ["M9", 52.048, 93.000], ["M9", 52.048, 95.000], ["M9", 52.048, 97.000], ["M9", 52.048, 99.000],
  ["M9", 52.048, 101.000], ["M9", 52.048, 103.000], ["M9", 52.048, 105.000], ["M9", 52.048, 107.000],
  ["M9", 46.928, 93.000], ["M9", 46.928, 95.000], ["M9", 46.928, 97.000], ["M9", 46.928, 99.000],
  ["M9", 46.928, 101.000], ["M9", 46.928, 103.000], ["M9", 46.928, 105.000], ["M9", 46.928, 107.000],
  ["M9", 57.168, 143.000], ["M9", 57.168, 145.000], ["M9", 57.168, 147.000], ["M9", 57.168, 149.000],
  ["M9", 57.168, 151.000], ["M9", 57.168, 153.000], ["M9", 57.168, 155.000], ["M9", 57.168, 157.000],
  ["M9", 52.048, 143.000], ["M9", 52.048, 145.000], ["M9", 52.048, 147.000], ["M9", 52.048, 149.000],
  ["M9", 52.048, 151.000], ["M9", 52.048, 153.000], ["M9", 52.048, 155.000], ["M9", 52.048, 157.000],
  ["M9", 46.928, 143.000], ["M9", 46.928, 145.000], ["M9", 46.928, 147.000], ["M9", 46.928, 149.000],
  ["M9", 46.928, 151.000], ["M9", 46.928, 153.000], ["M9", 46.928, 155.000], ["M9", 46.928, 157.000],
  ["M9", 57.168, 193.000], ["M9", 57.168, 195.000], ["M9", 57.168, 197.000], ["M9", 57.168, 199.000],
  ["M9", 57.168, 201.000], ["M9", 57.168, 203.000], ["M9", 57.168, 205.000], ["M9", 57.168, 207.000],
  ["M9", 52.048, 193.000], ["M9", 52.048, 195.000], ["M9", 52.048, 197.000], ["M9", 52.048, 199.000],
  ["M9", 52.048, 201.000], ["M9", 52.048, 203.000], ["M9", 52.048, 205.000], ["M9", 52.048, 207.000],
  ["M9", 46.928, 193.000], ["M9", 46.928, 195.000], ["M9", 46.928, 197.000], ["M9", 46.928, 199.000],
  ["M9", 46.928, 201.000], ["M9", 46.928, 203.000], ["M9", 46.928, 205.000], ["M9", 46.928, 207.000],
  ["M9", 103.248, 43.000], ["M9", 103.248, 45.000], ["M9", 103.248, 47.000], ["M9", 103.248, 49.000],
  ["M9", 103.248, 51.000], ["M9", 103.248, 53.000], ["M9", 103.248, 55.000], ["M9", 103.248, 57.000],
  ["M9", 98.128, 43.000], ["M9", 98.128, 45.000], ["M9", 98.128, 47.000], ["M9", 98.128, 49.000],
  ["M9", 98.128, 51.000], ["M9", 98.128, 53.000], ["M9", 98.128, 55.000], ["M9", 98.128, 57.000],
  ["M9", 93.008, 43.000], ["M9", 93.008, 45.000], ["M9", 93.008, 47.000], ["M9", 93.008, 49.000],
  ["M9", 93.008, 51.000], ["M9", 93.008, 53.000], ["M9", 93.008, 55.000], ["M9", 93.008, 57.000],
  ["M9", 103.248, 93.000], ["M9", 103.248, 95.000], ["M9", 103.248, 97.000], ["M9", 103.248, 99.000],
  ["M9", 103.248, 101.000], ["M9", 103.248, 103.000], ["M9", 103.248, 105.000], ["M9", 103.248, 107.000],
  ["M9", 98.128, 93.000], ["M9", 98.128, 95.000], ["M9", 98.128, 97.000], ["M9", 98.128, 99.000],
  ["M9", 98.128, 101.000], ["M9", 98.128, 103.000], ["M9", 98.128, 105.000], ["M9", 98.128, 107.000],
  ["M9", 93.008, 93.000], ["M9", 93.008, 95.000], ["M9", 93.008, 97.000], ["M9", 93.008, 99.000],
  ["M9", 93.008, 101.000], ["M9", 93.008, 103.000], ["M9", 93.008, 105.000], ["M9", 93.008, 107.000],
  ["M9", 103.248, 143.000], ["M9", 103.248, 145.000], ["M9", 103.248, 147.000], ["M9", 103.248, 149.000],
  ["M9", 103.248, 151.000], ["M9", 103.248, 153.000], ["M9", 103.248, 155.000], ["M9", 103.248, 157.000],
  ["M9", 98.128, 143.000], ["M9", 98.128, 145.000], ["M9", 98.128, 147.000], ["M9", 98.128, 149.000],
  ["M9", 98.128, 151.000], ["M9", 98.128, 153.000], ["M9", 98.128, 155.000], ["M9", 98.128, 157.000],
  ["M9", 93.008, 143.000], ["M9", 93.008, 145.000], ["M9", 93.008, 147.000], ["M9", 93.008, 149.000],
  ["M9", 93.008, 151.000], ["M9", 93.008, 153.000], ["M9", 93.008, 155.000], ["M9", 93.008, 157.000],
  ["M9", 103.248, 193.000], ["M9", 103.248, 195.000], ["M9", 103.248, 197.000], ["M9", 103.248, 199.000],
  ["M9", 103.248, 201.000], ["M9", 103.248, 203.000], ["M9", 103.248, 205.000], ["M9", 103.248, 207.000],
  ["M9", 98.128, 193.000], ["M9", 98.128, 195.000], ["M9", 98.128, 197.000], ["M9", 98.128, 199.000],
  ["M9", 98.128, 201.000], ["M9", 98.128, 203.000], ["M9", 98.128, 205.000], ["M9", 98.128, 207.000],
  ["M9", 93.008, 193.000], ["M9", 93.008, 195.000], ["M9", 93.008, 197.000], ["M9", 93.008, 199.000],
  ["M9", 93.008, 201.000], ["M9", 93.008, 203.000], ["M9", 93.008, 205.000], ["M9", 93.008, 207.000],
  ["M9", 154.448, 43.000], ["M9", 154.448, 45.000], ["M9", 154.448, 47.000], ["M9", 154.448, 49.000],
  ["M9", 154.448, 51.000], ["M9", 154.448, 53.000], ["M9", 154.448, 55.000], ["M9", 154.448, 57.000],
  ["M9", 149.328, 43.000], ["M9", 149.328, 45.000], ["M9", 149.328, 47.000], ["M9", 149.328, 49.000],
  ["M9", 149.328, 51.000], ["M9", 149.328, 53.000], ["M9", 149.328, 55.000], ["M9", 149.328, 57.000],
  ["M9", 144.208, 43.000], ["M9", 144.208, 45.000], ["M9", 144.208, 47.000], ["M9", 144.208, 49.000],
  ["M9", 144.208, 51.000], ["M9", 144.208, 53.000], ["M9", 144.208, 55.000], ["M9", 144.208, 57.000],
  ["M9", 154.448, 93.000], ["M9", 154.448, 95.000], ["M9", 154.448, 97.000], ["M9", 154.448, 99.000],
  ["M9", 154.448, 101.000], ["M9", 154.448, 103.000], ["M9", 154.448, 105.000], ["M9", 154.448, 107.000],
  ["M9", 149.328, 93.000], ["M9", 149.328, 95.000], ["M9", 149.328, 97.000], ["M9", 149.328, 99.000],
  ["M9", 149.328, 101.000], ["M9", 149.328, 103.000], ["M9", 149.328, 105.000], ["M9", 149.328, 107.000],
  ["M9", 144.208, 93.000], ["M9", 144.208, 95.000], ["M9", 144.208, 97.000], ["M9", 144.208, 99.000],
  ["M9", 144.208, 101.000], ["M9", 144.208, 103.000], ["M9", 144.208, 105.000], ["M9", 144.208, 107.000],
  ["M9", 149.328, 143.000], ["M9", 149.328, 145.000], ["M9", 149.328, 147.000], ["M9", 149.328, 149.000],
  ["M9", 149.328, 151.000], ["M9", 149.328, 153.000], ["M9", 149.328, 155.000], ["M9", 149.328, 157.000],
  ["M9", 144.208, 143.000], ["M9", 144.208, 145.000], ["M9", 144.208, 147.000], ["M9", 144.208, 149.000],
  ["M9", 144.208, 151.000], ["M9", 144.208, 153.000], ["M9", 144.208, 155.000], ["M9", 144.208, 157.000],
  ["M9", 149.328, 193.000], ["M9", 149.328, 195.000], ["M9", 149.328, 197.000], ["M9", 149.328, 199.000],
  ["M9", 149.328, 201.000], ["M9", 149.328, 203.000], ["M9", 149.328, 205.000], ["M9", 149.328, 207.000],
  ["M9", 144.208, 193.000], ["M9", 144.208, 195.000], ["M9", 144.208, 197.000], ["M9", 144.208, 199.000],
  ["M9", 144.208, 201.000], ["M9", 144.208, 203.000], ["M9", 144.208, 205.000], ["M9", 144.208, 207.000],
  ["M9", 205.648, 43.000], ["M9", 205.648, 45.000], ["M9", 205.648, 47.000], ["M9", 205.648, 49.000],
  ["M9", 205.648, 51.000], ["M9", 205.648, 53.000], ["M9", 205.648, 55.000], ["M9", 205.648, 57.000],
  ["M9", 200.528, 43.000], ["M9", 200.528, 45.000], ["M9", 200.528, 47.000], ["M9", 200.528, 49.000],
  ["M9", 200.528, 51.000], ["M9", 200.528, 53.000], ["M9", 200.528, 55.000], ["M9", 200.528, 57.000],
  ["M9", 195.408, 43.000], ["M9", 195.408, 45.000], ["M9", 195.408, 47.000], ["M9", 195.408, 49.000],
  ["M9", 195.408, 51.000], ["M9", 195.408, 53.000], ["M9", 195.408, 55.000], ["M9", 195.408, 57.000],
  ["M9", 205.648, 93.000], ["M9", 205.648, 95.000], ["M9", 205.648, 97.000], ["M9", 205.648, 99.000],
  ["M9", 205.648, 101.000], ["M9", 205.648, 103.000], ["M9", 205.648, 105.000], ["M9", 205.648, 107.000],
  ["M9", 200.528, 93.000], ["M9", 200.528, 95.000], ["M9", 200.528, 97.000], ["M9", 200.528, 99.000],
  ["M9", 200.528, 101.000], ["M9", 200.528, 103.000], ["M9", 200.528, 105.000], ["M9", 200.528, 107.000],
  ["M9", 195.408, 93.000], ["M9", 195.408, 95.000], ["M9", 195.408, 97.000], ["M9", 195.408, 99.000],
  ["M9", 195.408, 101.000], ["M9", 195.408, 103.000], ["M9", 195.408, 105.000], ["M9", 195.408, 107.000],
  ["M9", 256.848, 43.000], ["M9", 256.848, 45.000], ["M9", 256.848, 47.000], ["M9", 256.848, 49.000],
  ["M9", 256.848, 51.000], ["M9", 256.848, 53.000], ["M9", 256.848, 55.000], ["M9", 256.848, 57.000],
  ["M9", 251.728, 43.000], ["M9", 251.728, 45.000], ["M9", 251.728, 47.000], ["M9", 251.728, 49.000],
  ["M9", 251.728, 51.000], ["M9", 251.728, 53.000], ["M9", 251.728, 55.000], ["M9", 251.728, 57.000],
  ["M9", 246.608, 43.000], ["M9", 246.608, 45.000], ["M9", 246.608, 47.000], ["M9", 246.608, 49.000],
  ["M9", 246.608, 51.000], ["M9", 246.608, 53.000], ["M9", 246.608, 55.000], ["M9", 246.608, 57.000],
  ["M9", 256.848, 93.000], ["M9", 256.848, 95.000], ["M9", 256.848, 97.000], ["M9", 256.848, 99.000],
  ["M9", 256.848, 101.000], ["M9", 256.848, 103.000], ["M9", 256.848, 105.000], ["M9", 256.848, 107.000],
  ["M9", 251.728, 93.000], ["M9", 251.728, 95.000], ["M9", 251.728, 97.000], ["M9", 251.728, 99.000],
  ["M9", 251.728, 101.000], ["M9", 251.728, 103.000], ["M9", 251.728, 105.000], ["M9", 251.728, 107.000],
  ["M9", 246.608, 93.000], ["M9", 246.608, 95.000], ["M9", 246.608, 97.000], ["M9", 246.608, 99.000],
  ["M9", 246.608, 101.000], ["M9", 246.608, 103.000], ["M9", 246.608, 105.000], ["M9", 246.608, 107.000],
]
