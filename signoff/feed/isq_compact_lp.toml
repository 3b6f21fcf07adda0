# Supply feed points at the block's edges, written by scripts/edge_feed.tcl
# from final.odb of the level's final layout. Do not edit; make
# rebuilds it and compares it with this file.
[power]
sources.VDD = [
    ["M6", 0.350, 104.160],
    ["M6", 0.350, 109.280],
    ["M6", 0.350, 114.400],
    ["M6", 0.350, 119.520],
    ["M6", 0.350, 12.000],
    ["M6", 0.350, 124.640],
    ["M6", 0.350, 129.760],
    ["M6", 0.350, 134.880],
    ["M6", 0.350, 140.000],
    ["M6", 0.350, 145.120],
    ["M6", 0.350, 150.240],
    ["M6", 0.350, 155.360],
    ["M6", 0.350, 160.480],
    ["M6", 0.350, 165.600],
    ["M6", 0.350, 17.120],
    ["M6", 0.350, 22.240],
    ["M6", 0.350, 27.360],
    ["M6", 0.350, 32.480],
    ["M6", 0.350, 37.600],
    ["M6", 0.350, 42.720],
    ["M6", 0.350, 47.840],
    ["M6", 0.350, 52.960],
    ["M6", 0.350, 58.080],
    ["M6", 0.350, 6.880],
    ["M6", 0.350, 63.200],
    ["M6", 0.350, 68.320],
    ["M6", 0.350, 73.440],
    ["M6", 0.350, 78.560],
    ["M6", 0.350, 83.680],
    ["M6", 0.350, 88.800],
    ["M6", 0.350, 93.920],
    ["M6", 0.350, 99.040],
    ["M6", 114.130, 104.160],
    ["M6", 114.130, 109.280],
    ["M6", 114.130, 114.400],
    ["M6", 114.130, 119.520],
    ["M6", 114.130, 12.000],
    ["M6", 114.130, 124.640],
    ["M6", 114.130, 129.760],
    ["M6", 114.130, 134.880],
    ["M6", 114.130, 140.000],
    ["M6", 114.130, 145.120],
    ["M6", 114.130, 150.240],
    ["M6", 114.130, 155.360],
    ["M6", 114.130, 160.480],
    ["M6", 114.130, 165.600],
    ["M6", 114.130, 17.120],
    ["M6", 114.130, 22.240],
    ["M6", 114.130, 27.360],
    ["M6", 114.130, 32.480],
    ["M6", 114.130, 37.600],
    ["M6", 114.130, 42.720],
    ["M6", 114.130, 47.840],
    ["M6", 114.130, 52.960],
    ["M6", 114.130, 58.080],
    ["M6", 114.130, 6.880],
    ["M6", 114.130, 63.200],
    ["M6", 114.130, 68.320],
    ["M6", 114.130, 73.440],
    ["M6", 114.130, 78.560],
    ["M6", 114.130, 83.680],
    ["M6", 114.130, 88.800],
    ["M6", 114.130, 93.920],
    ["M6", 114.130, 99.040],
    ["M7", 104.160, 0.350],
    ["M7", 104.160, 171.370],
    ["M7", 109.280, 0.350],
    ["M7", 109.280, 171.370],
    ["M7", 12.000, 0.350],
    ["M7", 12.000, 171.370],
    ["M7", 17.120, 0.350],
    ["M7", 17.120, 171.370],
    ["M7", 22.240, 0.350],
    ["M7", 22.240, 171.370],
    ["M7", 27.360, 0.350],
    ["M7", 27.360, 171.370],
    ["M7", 32.480, 0.350],
    ["M7", 32.480, 171.370],
    ["M7", 37.600, 0.350],
    ["M7", 37.600, 171.370],
    ["M7", 42.720, 0.350],
    ["M7", 42.720, 171.370],
    ["M7", 47.840, 0.350],
    ["M7", 47.840, 171.370],
    ["M7", 52.960, 0.350],
    ["M7", 52.960, 171.370],
    ["M7", 58.080, 0.350],
    ["M7", 58.080, 171.370],
    ["M7", 6.880, 0.350],
    ["M7", 6.880, 171.370],
    ["M7", 63.200, 0.350],
    ["M7", 63.200, 171.370],
    ["M7", 68.320, 0.350],
    ["M7", 68.320, 171.370],
    ["M7", 73.440, 0.350],
    ["M7", 73.440, 171.370],
    ["M7", 78.560, 0.350],
    ["M7", 78.560, 171.370],
    ["M7", 83.680, 0.350],
    ["M7", 83.680, 171.370],
    ["M7", 88.800, 0.350],
    ["M7", 88.800, 171.370],
    ["M7", 93.920, 0.350],
    ["M7", 93.920, 171.370],
    ["M7", 99.040, 0.350],
    ["M7", 99.040, 171.370],
]
sources.VSS = [
    ["M6", 0.350, 101.600],
    ["M6", 0.350, 106.720],
    ["M6", 0.350, 111.840],
    ["M6", 0.350, 116.960],
    ["M6", 0.350, 122.080],
    ["M6", 0.350, 127.200],
    ["M6", 0.350, 132.320],
    ["M6", 0.350, 137.440],
    ["M6", 0.350, 14.560],
    ["M6", 0.350, 142.560],
    ["M6", 0.350, 147.680],
    ["M6", 0.350, 152.800],
    ["M6", 0.350, 157.920],
    ["M6", 0.350, 163.040],
    ["M6", 0.350, 168.160],
    ["M6", 0.350, 19.680],
    ["M6", 0.350, 24.800],
    ["M6", 0.350, 29.920],
    ["M6", 0.350, 35.040],
    ["M6", 0.350, 4.320],
    ["M6", 0.350, 40.160],
    ["M6", 0.350, 45.280],
    ["M6", 0.350, 50.400],
    ["M6", 0.350, 55.520],
    ["M6", 0.350, 60.640],
    ["M6", 0.350, 65.760],
    ["M6", 0.350, 70.880],
    ["M6", 0.350, 76.000],
    ["M6", 0.350, 81.120],
    ["M6", 0.350, 86.240],
    ["M6", 0.350, 9.440],
    ["M6", 0.350, 91.360],
    ["M6", 0.350, 96.480],
    ["M6", 114.130, 101.600],
    ["M6", 114.130, 106.720],
    ["M6", 114.130, 111.840],
    ["M6", 114.130, 116.960],
    ["M6", 114.130, 122.080],
    ["M6", 114.130, 127.200],
    ["M6", 114.130, 132.320],
    ["M6", 114.130, 137.440],
    ["M6", 114.130, 14.560],
    ["M6", 114.130, 142.560],
    ["M6", 114.130, 147.680],
    ["M6", 114.130, 152.800],
    ["M6", 114.130, 157.920],
    ["M6", 114.130, 163.040],
    ["M6", 114.130, 168.160],
    ["M6", 114.130, 19.680],
    ["M6", 114.130, 24.800],
    ["M6", 114.130, 29.920],
    ["M6", 114.130, 35.040],
    ["M6", 114.130, 4.320],
    ["M6", 114.130, 40.160],
    ["M6", 114.130, 45.280],
    ["M6", 114.130, 50.400],
    ["M6", 114.130, 55.520],
    ["M6", 114.130, 60.640],
    ["M6", 114.130, 65.760],
    ["M6", 114.130, 70.880],
    ["M6", 114.130, 76.000],
    ["M6", 114.130, 81.120],
    ["M6", 114.130, 86.240],
    ["M6", 114.130, 9.440],
    ["M6", 114.130, 91.360],
    ["M6", 114.130, 96.480],
    ["M7", 101.600, 0.350],
    ["M7", 101.600, 171.370],
    ["M7", 106.720, 0.350],
    ["M7", 106.720, 171.370],
    ["M7", 111.840, 0.350],
    ["M7", 111.840, 171.370],
    ["M7", 14.560, 0.350],
    ["M7", 14.560, 171.370],
    ["M7", 19.680, 0.350],
    ["M7", 19.680, 171.370],
    ["M7", 24.800, 0.350],
    ["M7", 24.800, 171.370],
    ["M7", 29.920, 0.350],
    ["M7", 29.920, 171.370],
    ["M7", 35.040, 0.350],
    ["M7", 35.040, 171.370],
    ["M7", 4.320, 0.350],
    ["M7", 4.320, 171.370],
    ["M7", 40.160, 0.350],
    ["M7", 40.160, 171.370],
    ["M7", 45.280, 0.350],
    ["M7", 45.280, 171.370],
    ["M7", 50.400, 0.350],
    ["M7", 50.400, 171.370],
    ["M7", 55.520, 0.350],
    ["M7", 55.520, 171.370],
    ["M7", 60.640, 0.350],
    ["M7", 60.640, 171.370],
    ["M7", 65.760, 0.350],
    ["M7", 65.760, 171.370],
    ["M7", 70.880, 0.350],
    ["M7", 70.880, 171.370],
    ["M7", 76.000, 0.350],
    ["M7", 76.000, 171.370],
    ["M7", 81.120, 0.350],
    ["M7", 81.120, 171.370],
    ["M7", 86.240, 0.350],
    ["M7", 86.240, 171.370],
    ["M7", 9.440, 0.350],
    ["M7", 9.440, 171.370],
    ["M7", 91.360, 0.350],
    ["M7", 91.360, 171.370],
    ["M7", 96.480, 0.350],
    ["M7", 96.480, 171.370],
]
