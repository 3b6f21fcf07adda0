# Supply feed points at the block's edges, written by scripts/edge_feed.tcl
# from final.odb of the level's final layout. Do not edit; make
# rebuilds it and compares it with this file.
[power]
sources.VDD = [
    ["M7", 103.680, 169.219],
    ["M7", 103.680, 2.501],
    ["M7", 112.320, 169.219],
    ["M7", 112.320, 2.501],
    ["M7", 17.280, 169.219],
    ["M7", 17.280, 2.501],
    ["M7", 25.920, 169.219],
    ["M7", 25.920, 2.501],
    ["M7", 34.560, 169.219],
    ["M7", 34.560, 2.501],
    ["M7", 43.200, 169.219],
    ["M7", 43.200, 2.501],
    ["M7", 51.840, 169.219],
    ["M7", 51.840, 2.501],
    ["M7", 60.480, 169.219],
    ["M7", 60.480, 2.501],
    ["M7", 69.120, 169.219],
    ["M7", 69.120, 2.501],
    ["M7", 77.760, 169.219],
    ["M7", 77.760, 2.501],
    ["M7", 8.640, 169.219],
    ["M7", 8.640, 2.501],
    ["M7", 86.400, 169.219],
    ["M7", 86.400, 2.501],
    ["M7", 95.040, 169.219],
    ["M7", 95.040, 2.501],
]
sources.VSS = [
    ["M7", 108.000, 169.219],
    ["M7", 108.000, 2.501],
    ["M7", 12.960, 169.219],
    ["M7", 12.960, 2.501],
    ["M7", 21.600, 169.219],
    ["M7", 21.600, 2.501],
    ["M7", 30.240, 169.219],
    ["M7", 30.240, 2.501],
    ["M7", 38.880, 169.219],
    ["M7", 38.880, 2.501],
    ["M7", 4.320, 169.219],
    ["M7", 4.320, 2.501],
    ["M7", 47.520, 169.219],
    ["M7", 47.520, 2.501],
    ["M7", 56.160, 169.219],
    ["M7", 56.160, 2.501],
    ["M7", 64.800, 169.219],
    ["M7", 64.800, 2.501],
    ["M7", 73.440, 169.219],
    ["M7", 73.440, 2.501],
    ["M7", 82.080, 169.219],
    ["M7", 82.080, 2.501],
    ["M7", 90.720, 169.219],
    ["M7", 90.720, 2.501],
    ["M7", 99.360, 169.219],
    ["M7", 99.360, 2.501],
]
