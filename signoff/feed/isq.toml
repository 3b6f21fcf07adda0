# Supply feed points at the block's edges, written by scripts/edge_feed.tcl
# from final.odb of the level's final layout. Do not edit; make
# rebuilds it and compares it with this file.
[power]
sources.VDD = [
    ["M6", 124.558, 103.680],
    ["M6", 124.558, 112.320],
    ["M6", 124.558, 120.960],
    ["M6", 124.558, 129.600],
    ["M6", 124.558, 138.240],
    ["M6", 124.558, 146.880],
    ["M6", 124.558, 155.520],
    ["M6", 124.558, 164.160],
    ["M6", 124.558, 17.280],
    ["M6", 124.558, 172.800],
    ["M6", 124.558, 181.440],
    ["M6", 124.558, 25.920],
    ["M6", 124.558, 34.560],
    ["M6", 124.558, 43.200],
    ["M6", 124.558, 51.840],
    ["M6", 124.558, 60.480],
    ["M6", 124.558, 69.120],
    ["M6", 124.558, 77.760],
    ["M6", 124.558, 8.640],
    ["M6", 124.558, 86.400],
    ["M6", 124.558, 95.040],
    ["M6", 2.882, 103.680],
    ["M6", 2.882, 112.320],
    ["M6", 2.882, 120.960],
    ["M6", 2.882, 129.600],
    ["M6", 2.882, 138.240],
    ["M6", 2.882, 146.880],
    ["M6", 2.882, 155.520],
    ["M6", 2.882, 164.160],
    ["M6", 2.882, 17.280],
    ["M6", 2.882, 172.800],
    ["M6", 2.882, 181.440],
    ["M6", 2.882, 25.920],
    ["M6", 2.882, 34.560],
    ["M6", 2.882, 43.200],
    ["M6", 2.882, 51.840],
    ["M6", 2.882, 60.480],
    ["M6", 2.882, 69.120],
    ["M6", 2.882, 77.760],
    ["M6", 2.882, 8.640],
    ["M6", 2.882, 86.400],
    ["M6", 2.882, 95.040],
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
    ["M6", 125.202, 108.000],
    ["M6", 125.202, 116.640],
    ["M6", 125.202, 12.960],
    ["M6", 125.202, 125.280],
    ["M6", 125.202, 133.920],
    ["M6", 125.202, 142.560],
    ["M6", 125.202, 151.200],
    ["M6", 125.202, 159.840],
    ["M6", 125.202, 168.480],
    ["M6", 125.202, 177.120],
    ["M6", 125.202, 185.760],
    ["M6", 125.202, 21.600],
    ["M6", 125.202, 30.240],
    ["M6", 125.202, 38.880],
    ["M6", 125.202, 4.320],
    ["M6", 125.202, 47.520],
    ["M6", 125.202, 56.160],
    ["M6", 125.202, 64.800],
    ["M6", 125.202, 73.440],
    ["M6", 125.202, 82.080],
    ["M6", 125.202, 90.720],
    ["M6", 125.202, 99.360],
    ["M6", 4.398, 108.000],
    ["M6", 4.398, 116.640],
    ["M6", 4.398, 12.960],
    ["M6", 4.398, 125.280],
    ["M6", 4.398, 133.920],
    ["M6", 4.398, 142.560],
    ["M6", 4.398, 151.200],
    ["M6", 4.398, 159.840],
    ["M6", 4.398, 168.480],
    ["M6", 4.398, 177.120],
    ["M6", 4.398, 185.760],
    ["M6", 4.398, 21.600],
    ["M6", 4.398, 30.240],
    ["M6", 4.398, 38.880],
    ["M6", 4.398, 4.320],
    ["M6", 4.398, 47.520],
    ["M6", 4.398, 56.160],
    ["M6", 4.398, 64.800],
    ["M6", 4.398, 73.440],
    ["M6", 4.398, 82.080],
    ["M6", 4.398, 90.720],
    ["M6", 4.398, 99.360],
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
