[power]
sources.VDD = [["M7", 19.500, 20.000], ["M7", 19.500, 60.000], ["M7", 19.500, 100.000], ["M7", 19.500, 140.000], ["M7", 19.500, 180.000], ["M7", 59.500, 20.000], ["M7", 59.500, 60.000], ["M7", 59.500, 100.000], ["M7", 59.500, 140.000], ["M7", 59.500, 180.000], ["M7", 99.500, 20.000], ["M7", 99.500, 60.000], ["M7", 99.500, 100.000], ["M7", 99.500, 140.000], ["M7", 99.500, 180.000], ["M7", 139.500, 20.000], ["M7", 139.500, 60.000], ["M7", 139.500, 100.000], ["M7", 139.500, 140.000], ["M7", 139.500, 180.000], ["M7", 179.500, 20.000], ["M7", 179.500, 60.000], ["M7", 179.500, 100.000], ["M7", 179.500, 140.000], ["M7", 179.500, 180.000], ["M7", 219.500, 20.000], ["M7", 219.500, 60.000], ["M7", 219.500, 100.000], ["M7", 219.500, 140.000], ["M7", 219.500, 180.000], ["M7", 259.500, 20.000], ["M7", 259.500, 60.000], ["M7", 259.500, 100.000], ["M7", 259.500, 140.000], ["M7", 259.500, 180.000], ["M7", 299.500, 20.000], ["M7", 299.500, 60.000], ["M7", 299.500, 100.000], ["M7", 299.500, 140.000], ["M7", 299.500, 180.000], ["M7", 339.500, 20.000], ["M7", 339.500, 60.000], ["M7", 339.500, 100.000], ["M7", 339.500, 140.000], ["M7", 339.500, 180.000]]
sources.VSS = [["M7", 9.500, 40.000], ["M7", 9.500, 80.000], ["M7", 9.500, 120.000], ["M7", 9.500, 160.000], ["M7", 49.500, 40.000], ["M7", 49.500, 80.000], ["M7", 49.500, 120.000], ["M7", 49.500, 160.000], ["M7", 89.500, 40.000], ["M7", 89.500, 80.000], ["M7", 89.500, 120.000], ["M7", 89.500, 160.000], ["M7", 129.500, 40.000], ["M7", 129.500, 80.000], ["M7", 129.500, 120.000], ["M7", 129.500, 160.000], ["M7", 169.500, 40.000], ["M7", 169.500, 80.000], ["M7", 169.500, 120.000], ["M7", 169.500, 160.000], ["M7", 209.500, 40.000], ["M7", 209.500, 80.000], ["M7", 209.500, 120.000], ["M7", 209.500, 160.000], ["M7", 249.500, 40.000], ["M7", 249.500, 80.000], ["M7", 249.500, 120.000], ["M7", 249.500, 160.000], ["M7", 289.500, 40.000], ["M7", 289.500, 80.000], ["M7", 289.500, 120.000], ["M7", 289.500, 160.000], ["M7", 329.500, 40.000], ["M7", 329.500, 80.000], ["M7", 329.500, 120.000], ["M7", 329.500, 160.000], ["M7", 369.500, 40.000], ["M7", 369.500, 80.000], ["M7", 369.500, 120.000], ["M7", 369.500, 160.000]]
