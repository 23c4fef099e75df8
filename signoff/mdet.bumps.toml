[power]
sources.VDD = [
    ["M9", 5.080, 18.071],
    ["M9", 5.080, 22.071],
    ["M9", 5.080, 26.071],
    ["M9", 5.080, 30.071],
    ["M9", 5.080, 34.071],
    ["M9", 5.080, 68.071],
    ["M9", 5.080, 72.071],
    ["M9", 5.080, 76.071],
    ["M9", 5.080, 80.071],
    ["M9", 5.080, 84.071],
    ["M9", 5.080, 118.071],
    ["M9", 5.080, 122.071],
    ["M9", 5.080, 126.071],
    ["M9", 5.080, 130.071],
    ["M9", 5.080, 134.071],
    ["M9", 5.080, 168.071],
    ["M9", 5.080, 172.071],
    ["M9", 5.080, 176.071],
    ["M9", 5.080, 180.071],
    ["M9", 5.080, 184.071],
    ["M9", 5.080, 218.071],
    ["M9", 5.080, 222.071],
    ["M9", 5.080, 226.071],
    ["M9", 5.080, 230.071],
    ["M9", 5.080, 234.071],
    ["M9", 5.080, 268.071],
    ["M9", 5.080, 272.071],
    ["M9", 5.080, 276.071],
    ["M9", 5.080, 280.071],
    ["M9", 5.080, 284.071],
    ["M9", 5.080, 318.071],
    ["M9", 5.080, 322.071],
    ["M9", 5.080, 326.071],
    ["M9", 5.080, 330.071],
    ["M9", 5.080, 334.071],
    ["M9", 48.280, 18.071],
    ["M9", 48.280, 22.071],
    ["M9", 48.280, 26.071],
    ["M9", 48.280, 30.071],
    ["M9", 48.280, 34.071],
    ["M9", 48.280, 68.071],
    ["M9", 48.280, 72.071],
    ["M9", 48.280, 76.071],
    ["M9", 48.280, 80.071],
    ["M9", 48.280, 84.071],
    ["M9", 48.280, 118.071],
    ["M9", 48.280, 122.071],
    ["M9", 48.280, 126.071],
    ["M9", 48.280, 130.071],
    ["M9", 48.280, 134.071],
    ["M9", 48.280, 168.071],
    ["M9", 48.280, 172.071],
    ["M9", 48.280, 176.071],
    ["M9", 48.280, 180.071],
    ["M9", 48.280, 184.071],
    ["M9", 48.280, 218.071],
    ["M9", 48.280, 222.071],
    ["M9", 48.280, 226.071],
    ["M9", 48.280, 230.071],
    ["M9", 48.280, 234.071],
    ["M9", 48.280, 268.071],
    ["M9", 48.280, 272.071],
    ["M9", 48.280, 276.071],
    ["M9", 48.280, 280.071],
    ["M9", 48.280, 284.071],
    ["M9", 48.280, 318.071],
    ["M9", 48.280, 322.071],
    ["M9", 48.280, 326.071],
    ["M9", 48.280, 330.071],
    ["M9", 48.280, 334.071],
    ["M9", 91.480, 18.071],
    ["M9", 91.480, 22.071],
    ["M9", 91.480, 26.071],
    ["M9", 91.480, 30.071],
    ["M9", 91.480, 34.071],
    ["M9", 91.480, 68.071],
    ["M9", 91.480, 72.071],
    ["M9", 91.480, 76.071],
    ["M9", 91.480, 80.071],
    ["M9", 91.480, 84.071],
    ["M9", 91.480, 118.071],
    ["M9", 91.480, 122.071],
    ["M9", 91.480, 126.071],
    ["M9", 91.480, 130.071],
    ["M9", 91.480, 134.071],
    ["M9", 91.480, 168.071],
    ["M9", 91.480, 172.071],
    ["M9", 91.480, 176.071],
    ["M9", 91.480, 180.071],
    ["M9", 91.480, 184.071],
    ["M9", 91.480, 218.071],
    ["M9", 91.480, 222.071],
    ["M9", 91.480, 226.071],
    ["M9", 91.480, 230.071],
    ["M9", 91.480, 234.071],
    ["M9", 91.480, 268.071],
    ["M9", 91.480, 272.071],
    ["M9", 91.480, 276.071],
    ["M9", 91.480, 280.071],
    ["M9", 91.480, 284.071],
    ["M9", 91.480, 318.071],
    ["M9", 91.480, 322.071],
    ["M9", 91.480, 326.071],
    ["M9", 91.480, 330.071],
    ["M9", 91.480, 334.071],
    ["M9", 134.680, 18.071],
    ["M9", 134.680, 22.071],
    ["M9", 134.680, 26.071],
    ["M9", 134.680, 30.071],
    ["M9", 134.680, 34.071],
    ["M9", 134.680, 68.071],
    ["M9", 134.680, 72.071],
    ["M9", 134.680, 76.071],
    ["M9", 134.680, 80.071],
    ["M9", 134.680, 84.071],
    ["M9", 134.680, 118.071],
    ["M9", 134.680, 122.071],
    ["M9", 134.680, 126.071],
    ["M9", 134.680, 130.071],
    ["M9", 134.680, 134.071],
    ["M9", 134.680, 168.071],
    ["M9", 134.680, 172.071],
    ["M9", 134.680, 176.071],
    ["M9", 134.680, 180.071],
    ["M9", 134.680, 184.071],
    ["M9", 177.880, 18.071],
    ["M9", 177.880, 22.071],
    ["M9", 177.880, 26.071],
    ["M9", 177.880, 30.071],
    ["M9", 177.880, 34.071],
    ["M9", 177.880, 68.071],
    ["M9", 177.880, 72.071],
    ["M9", 177.880, 76.071],
    ["M9", 177.880, 80.071],
    ["M9", 177.880, 84.071],
    ["M9", 177.880, 118.071],
    ["M9", 177.880, 122.071],
    ["M9", 177.880, 126.071],
    ["M9", 177.880, 130.071],
    ["M9", 177.880, 134.071],
    ["M9", 177.880, 168.071],
    ["M9", 177.880, 172.071],
    ["M9", 177.880, 176.071],
    ["M9", 177.880, 180.071],
    ["M9", 177.880, 184.071],
    ["M9", 221.080, 18.071],
    ["M9", 221.080, 22.071],
    ["M9", 221.080, 26.071],
    ["M9", 221.080, 30.071],
    ["M9", 221.080, 34.071],
    ["M9", 221.080, 68.071],
    ["M9", 221.080, 72.071],
    ["M9", 221.080, 76.071],
    ["M9", 221.080, 80.071],
    ["M9", 221.080, 84.071],
    ["M9", 221.080, 118.071],
    ["M9", 221.080, 122.071],
    ["M9", 221.080, 126.071],
    ["M9", 221.080, 130.071],
    ["M9", 221.080, 134.071],
    ["M9", 221.080, 168.071],
    ["M9", 221.080, 172.071],
    ["M9", 221.080, 176.071],
    ["M9", 221.080, 180.071],
    ["M9", 221.080, 184.071],
]
sources.VSS = [
    ["M9", 3.080, 43.071],
    ["M9", 3.080, 47.071],
    ["M9", 3.080, 51.071],
    ["M9", 3.080, 55.071],
    ["M9", 3.080, 59.071],
    ["M9", 3.080, 93.071],
    ["M9", 3.080, 97.071],
    ["M9", 3.080, 101.071],
    ["M9", 3.080, 105.071],
    ["M9", 3.080, 109.071],
    ["M9", 3.080, 143.071],
    ["M9", 3.080, 147.071],
    ["M9", 3.080, 151.071],
    ["M9", 3.080, 155.071],
    ["M9", 3.080, 159.071],
    ["M9", 3.080, 193.071],
    ["M9", 3.080, 197.071],
    ["M9", 3.080, 201.071],
    ["M9", 3.080, 205.071],
    ["M9", 3.080, 209.071],
    ["M9", 3.080, 243.071],
    ["M9", 3.080, 247.071],
    ["M9", 3.080, 251.071],
    ["M9", 3.080, 255.071],
    ["M9", 3.080, 259.071],
    ["M9", 3.080, 293.071],
    ["M9", 3.080, 297.071],
    ["M9", 3.080, 301.071],
    ["M9", 3.080, 305.071],
    ["M9", 3.080, 309.071],
    ["M9", 46.280, 43.071],
    ["M9", 46.280, 47.071],
    ["M9", 46.280, 51.071],
    ["M9", 46.280, 55.071],
    ["M9", 46.280, 59.071],
    ["M9", 46.280, 93.071],
    ["M9", 46.280, 97.071],
    ["M9", 46.280, 101.071],
    ["M9", 46.280, 105.071],
    ["M9", 46.280, 109.071],
    ["M9", 46.280, 143.071],
    ["M9", 46.280, 147.071],
    ["M9", 46.280, 151.071],
    ["M9", 46.280, 155.071],
    ["M9", 46.280, 159.071],
    ["M9", 46.280, 193.071],
    ["M9", 46.280, 197.071],
    ["M9", 46.280, 201.071],
    ["M9", 46.280, 205.071],
    ["M9", 46.280, 209.071],
    ["M9", 46.280, 243.071],
    ["M9", 46.280, 247.071],
    ["M9", 46.280, 251.071],
    ["M9", 46.280, 255.071],
    ["M9", 46.280, 259.071],
    ["M9", 46.280, 293.071],
    ["M9", 46.280, 297.071],
    ["M9", 46.280, 301.071],
    ["M9", 46.280, 305.071],
    ["M9", 46.280, 309.071],
    ["M9", 89.480, 43.071],
    ["M9", 89.480, 47.071],
    ["M9", 89.480, 51.071],
    ["M9", 89.480, 55.071],
    ["M9", 89.480, 59.071],
    ["M9", 89.480, 93.071],
    ["M9", 89.480, 97.071],
    ["M9", 89.480, 101.071],
    ["M9", 89.480, 105.071],
    ["M9", 89.480, 109.071],
    ["M9", 89.480, 143.071],
    ["M9", 89.480, 147.071],
    ["M9", 89.480, 151.071],
    ["M9", 89.480, 155.071],
    ["M9", 89.480, 159.071],
    ["M9", 89.480, 193.071],
    ["M9", 89.480, 197.071],
    ["M9", 89.480, 201.071],
    ["M9", 89.480, 205.071],
    ["M9", 89.480, 209.071],
    ["M9", 89.480, 243.071],
    ["M9", 89.480, 247.071],
    ["M9", 89.480, 251.071],
    ["M9", 89.480, 255.071],
    ["M9", 89.480, 259.071],
    ["M9", 89.480, 293.071],
    ["M9", 89.480, 297.071],
    ["M9", 89.480, 301.071],
    ["M9", 89.480, 305.071],
    ["M9", 89.480, 309.071],
    ["M9", 132.680, 43.071],
    ["M9", 132.680, 47.071],
    ["M9", 132.680, 51.071],
    ["M9", 132.680, 55.071],
    ["M9", 132.680, 59.071],
    ["M9", 132.680, 93.071],
    ["M9", 132.680, 97.071],
    ["M9", 132.680, 101.071],
    ["M9", 132.680, 105.071],
    ["M9", 132.680, 109.071],
    ["M9", 132.680, 143.071],
    ["M9", 132.680, 147.071],
    ["M9", 132.680, 151.071],
    ["M9", 132.680, 155.071],
    ["M9", 132.680, 159.071],
    ["M9", 132.680, 193.071],
    ["M9", 132.680, 197.071],
    ["M9", 132.680, 201.071],
    ["M9", 132.680, 205.071],
    ["M9", 132.680, 209.071],
    ["M9", 132.680, 243.071],
    ["M9", 132.680, 247.071],
    ["M9", 132.680, 251.071],
    ["M9", 132.680, 255.071],
    ["M9", 132.680, 259.071],
    ["M9", 132.680, 293.071],
    ["M9", 132.680, 297.071],
    ["M9", 132.680, 301.071],
    ["M9", 132.680, 305.071],
    ["M9", 132.680, 309.071],
    ["M9", 175.880, 43.071],
    ["M9", 175.880, 47.071],
    ["M9", 175.880, 51.071],
    ["M9", 175.880, 55.071],
    ["M9", 175.880, 59.071],
    ["M9", 175.880, 93.071],
    ["M9", 175.880, 97.071],
    ["M9", 175.880, 101.071],
    ["M9", 175.880, 105.071],
    ["M9", 175.880, 109.071],
    ["M9", 175.880, 143.071],
    ["M9", 175.880, 147.071],
    ["M9", 175.880, 151.071],
    ["M9", 175.880, 155.071],
    ["M9", 175.880, 159.071],
    ["M9", 219.080, 43.071],
    ["M9", 219.080, 47.071],
    ["M9", 219.080, 51.071],
    ["M9", 219.080, 55.071],
    ["M9", 219.080, 59.071],
    ["M9", 219.080, 93.071],
    ["M9", 219.080, 97.071],
    ["M9", 219.080, 101.071],
    ["M9", 219.080, 105.071],
    ["M9", 219.080, 109.071],
    ["M9", 219.080, 143.071],
    ["M9", 219.080, 147.071],
    ["M9", 219.080, 151.071],
    ["M9", 219.080, 155.071],
    ["M9", 219.080, 159.071],
]
