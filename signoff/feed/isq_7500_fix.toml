# Supply feed points at the block's edges, written by scripts/edge_feed.tcl
# from final.odb of the level's final layout. Do not edit; make
# rebuilds it and compares it with this file.
[power]
sources.VDD = [
    ["M7", 103.680, 188.929],
    ["M7", 103.680, 2.501],
    ["M7", 112.320, 188.929],
    ["M7", 112.320, 2.501],
    ["M7", 120.960, 188.929],
    ["M7", 120.960, 2.501],
    ["M7", 17.280, 188.929],
    ["M7", 17.280, 2.501],
    ["M7", 25.920, 188.929],
    ["M7", 25.920, 2.501],
    ["M7", 34.560, 188.929],
    ["M7", 34.560, 2.501],
    ["M7", 43.200, 188.929],
    ["M7", 43.200, 2.501],
    ["M7", 51.840, 188.929],
    ["M7", 51.840, 2.501],
    ["M7", 60.480, 188.929],
    ["M7", 60.480, 2.501],
    ["M7", 69.120, 188.929],
    ["M7", 69.120, 2.501],
    ["M7", 77.760, 188.929],
    ["M7", 77.760, 2.501],
    ["M7", 8.640, 188.929],
    ["M7", 8.640, 2.501],
    ["M7", 86.400, 188.929],
    ["M7", 86.400, 2.501],
    ["M7", 95.040, 188.929],
    ["M7", 95.040, 2.501],
]
sources.VSS = [
    ["M7", 108.000, 188.929],
    ["M7", 108.000, 2.501],
    ["M7", 116.640, 188.929],
    ["M7", 116.640, 2.501],
    ["M7", 12.960, 188.929],
    ["M7", 12.960, 2.501],
    ["M7", 125.280, 188.929],
    ["M7", 125.280, 2.501],
    ["M7", 21.600, 188.929],
    ["M7", 21.600, 2.501],
    ["M7", 30.240, 188.929],
    ["M7", 30.240, 2.501],
    ["M7", 38.880, 188.929],
    ["M7", 38.880, 2.501],
    ["M7", 4.320, 188.929],
    ["M7", 4.320, 2.501],
    ["M7", 47.520, 188.929],
    ["M7", 47.520, 2.501],
    ["M7", 56.160, 188.929],
    ["M7", 56.160, 2.501],
    ["M7", 64.800, 188.929],
    ["M7", 64.800, 2.501],
    ["M7", 73.440, 188.929],
    ["M7", 73.440, 2.501],
    ["M7", 82.080, 188.929],
    ["M7", 82.080, 2.501],
    ["M7", 90.720, 188.929],
    ["M7", 90.720, 2.501],
    ["M7", 99.360, 188.929],
    ["M7", 99.360, 2.501],
]
