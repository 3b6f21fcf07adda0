# Supply feed points at the block's edges, written by scripts/edge_feed.tcl
# from final.odb of the level's final layout. Do not edit; make
# rebuilds it and compares it with this file.
[power]
sources.VDD = [
    ["M6", 112.242, 103.680],
    ["M6", 112.242, 112.320],
    ["M6", 112.242, 120.960],
    ["M6", 112.242, 129.600],
    ["M6", 112.242, 138.240],
    ["M6", 112.242, 146.880],
    ["M6", 112.242, 155.520],
    ["M6", 112.242, 164.160],
    ["M6", 112.242, 17.280],
    ["M6", 112.242, 25.920],
    ["M6", 112.242, 34.560],
    ["M6", 112.242, 43.200],
    ["M6", 112.242, 51.840],
    ["M6", 112.242, 60.480],
    ["M6", 112.242, 69.120],
    ["M6", 112.242, 77.760],
    ["M6", 112.242, 8.640],
    ["M6", 112.242, 86.400],
    ["M6", 112.242, 95.040],
    ["M6", 2.882, 103.680],
    ["M6", 2.882, 112.320],
    ["M6", 2.882, 120.960],
    ["M6", 2.882, 129.600],
    ["M6", 2.882, 138.240],
    ["M6", 2.882, 146.880],
    ["M6", 2.882, 155.520],
    ["M6", 2.882, 164.160],
    ["M6", 2.882, 17.280],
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
    ["M6", 111.166, 108.000],
    ["M6", 111.166, 116.640],
    ["M6", 111.166, 12.960],
    ["M6", 111.166, 125.280],
    ["M6", 111.166, 133.920],
    ["M6", 111.166, 142.560],
    ["M6", 111.166, 151.200],
    ["M6", 111.166, 159.840],
    ["M6", 111.166, 168.480],
    ["M6", 111.166, 21.600],
    ["M6", 111.166, 30.240],
    ["M6", 111.166, 38.880],
    ["M6", 111.166, 4.320],
    ["M6", 111.166, 47.520],
    ["M6", 111.166, 56.160],
    ["M6", 111.166, 64.800],
    ["M6", 111.166, 73.440],
    ["M6", 111.166, 82.080],
    ["M6", 111.166, 90.720],
    ["M6", 111.166, 99.360],
    ["M6", 4.398, 108.000],
    ["M6", 4.398, 116.640],
    ["M6", 4.398, 12.960],
    ["M6", 4.398, 125.280],
    ["M6", 4.398, 133.920],
    ["M6", 4.398, 142.560],
    ["M6", 4.398, 151.200],
    ["M6", 4.398, 159.840],
    ["M6", 4.398, 168.480],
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
