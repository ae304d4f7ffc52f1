# written by flow/rsu_top/bumps.tcl from the floorplan database; do not edit
[power.sources]
VDD = [
  ["M9", 16.040, 6.500],
  ["M9", 16.040, 12.500],
  ["M9", 16.040, 18.500],
  ["M9", 7.400, 6.500],
  ["M9", 7.400, 12.500],
  ["M9", 7.400, 18.500],
  ["M9", 16.040, 56.500],
  ["M9", 16.040, 62.500],
  ["M9", 16.040, 68.500],
  ["M9", 7.400, 56.500],
  ["M9", 7.400, 62.500],
  ["M9", 7.400, 68.500],
  ["M9", 16.040, 106.500],
  ["M9", 16.040, 112.500],
  ["M9", 16.040, 118.500],
  ["M9", 7.400, 106.500],
  ["M9", 7.400, 112.500],
  ["M9", 7.400, 118.500],
  ["M9", 16.040, 156.500],
  ["M9", 16.040, 162.500],
  ["M9", 16.040, 168.500],
  ["M9", 7.400, 156.500],
  ["M9", 7.400, 162.500],
  ["M9", 7.400, 168.500],
  ["M9", 16.040, 206.500],
  ["M9", 16.040, 212.500],
  ["M9", 16.040, 218.500],
  ["M9", 7.400, 206.500],
  ["M9", 7.400, 212.500],
  ["M9", 7.400, 218.500],
  ["M9", 16.040, 256.500],
  ["M9", 16.040, 262.500],
  ["M9", 16.040, 268.500],
  ["M9", 7.400, 256.500],
  ["M9", 7.400, 262.500],
  ["M9", 7.400, 268.500],
  ["M9", 16.040, 306.500],
  ["M9", 16.040, 312.500],
  ["M9", 16.040, 318.500],
  ["M9", 7.400, 306.500],
  ["M9", 7.400, 312.500],
  ["M9", 7.400, 318.500],
  ["M9", 16.040, 356.500],
  ["M9", 16.040, 362.500],
  ["M9", 16.040, 368.500],
  ["M9", 7.400, 356.500],
  ["M9", 7.400, 362.500],
  ["M9", 7.400, 368.500],
  ["M9", 41.960, 31.500],
  ["M9", 41.960, 37.500],
  ["M9", 41.960, 43.500],
  ["M9", 33.320, 31.500],
  ["M9", 33.320, 37.500],
  ["M9", 33.320, 43.500],
  ["M9", 41.960, 81.500],
  ["M9", 41.960, 87.500],
  ["M9", 41.960, 93.500],
  ["M9", 33.320, 81.500],
  ["M9", 33.320, 87.500],
  ["M9", 33.320, 93.500],
  ["M9", 41.960, 131.500],
  ["M9", 41.960, 137.500],
  ["M9", 41.960, 143.500],
  ["M9", 33.320, 131.500],
  ["M9", 33.320, 137.500],
  ["M9", 33.320, 143.500],
  ["M9", 41.960, 181.500],
  ["M9", 41.960, 187.500],
  ["M9", 41.960, 193.500],
  ["M9", 33.320, 181.500],
  ["M9", 33.320, 187.500],
  ["M9", 33.320, 193.500],
  ["M9", 41.960, 231.500],
  ["M9", 41.960, 237.500],
  ["M9", 41.960, 243.500],
  ["M9", 33.320, 231.500],
  ["M9", 33.320, 237.500],
  ["M9", 33.320, 243.500],
  ["M9", 41.960, 281.500],
  ["M9", 41.960, 287.500],
  ["M9", 41.960, 293.500],
  ["M9", 33.320, 281.500],
  ["M9", 33.320, 287.500],
  ["M9", 33.320, 293.500],
  ["M9", 41.960, 331.500],
  ["M9", 41.960, 337.500],
  ["M9", 41.960, 343.500],
  ["M9", 33.320, 331.500],
  ["M9", 33.320, 337.500],
  ["M9", 33.320, 343.500],
  ["M9", 67.880, 6.500],
  ["M9", 67.880, 12.500],
  ["M9", 67.880, 18.500],
  ["M9", 59.240, 6.500],
  ["M9", 59.240, 12.500],
  ["M9", 59.240, 18.500],
  ["M9", 67.880, 56.500],
  ["M9", 67.880, 62.500],
  ["M9", 67.880, 68.500],
  ["M9", 59.240, 56.500],
  ["M9", 59.240, 62.500],
  ["M9", 59.240, 68.500],
  ["M9", 67.880, 106.500],
  ["M9", 67.880, 112.500],
  ["M9", 67.880, 118.500],
  ["M9", 59.240, 106.500],
  ["M9", 59.240, 112.500],
  ["M9", 59.240, 118.500],
  ["M9", 67.880, 156.500],
  ["M9", 67.880, 162.500],
  ["M9", 67.880, 168.500],
  ["M9", 59.240, 156.500],
  ["M9", 59.240, 162.500],
  ["M9", 59.240, 168.500],
  ["M9", 67.880, 206.500],
  ["M9", 67.880, 212.500],
  ["M9", 67.880, 218.500],
  ["M9", 59.240, 206.500],
  ["M9", 59.240, 212.500],
  ["M9", 59.240, 218.500],
  ["M9", 67.880, 256.500],
  ["M9", 67.880, 262.500],
  ["M9", 67.880, 268.500],
  ["M9", 59.240, 256.500],
  ["M9", 59.240, 262.500],
  ["M9", 59.240, 268.500],
  ["M9", 67.880, 306.500],
  ["M9", 67.880, 312.500],
  ["M9", 67.880, 318.500],
  ["M9", 59.240, 306.500],
  ["M9", 59.240, 312.500],
  ["M9", 59.240, 318.500],
  ["M9", 67.880, 356.500],
  ["M9", 67.880, 362.500],
  ["M9", 67.880, 368.500],
  ["M9", 59.240, 356.500],
  ["M9", 59.240, 362.500],
  ["M9", 59.240, 368.500],
  ["M9", 93.800, 31.500],
  ["M9", 93.800, 37.500],
  ["M9", 93.800, 43.500],
  ["M9", 85.160, 31.500],
  ["M9", 85.160, 37.500],
  ["M9", 85.160, 43.500],
  ["M9", 93.800, 81.500],
  ["M9", 93.800, 87.500],
  ["M9", 93.800, 93.500],
  ["M9", 85.160, 81.500],
  ["M9", 85.160, 87.500],
  ["M9", 85.160, 93.500],
  ["M9", 93.800, 131.500],
  ["M9", 93.800, 137.500],
  ["M9", 93.800, 143.500],
  ["M9", 85.160, 131.500],
  ["M9", 85.160, 137.500],
  ["M9", 85.160, 143.500],
  ["M9", 93.800, 181.500],
  ["M9", 93.800, 187.500],
  ["M9", 93.800, 193.500],
  ["M9", 85.160, 181.500],
  ["M9", 85.160, 187.500],
  ["M9", 85.160, 193.500],
  ["M9", 93.800, 231.500],
  ["M9", 93.800, 237.500],
  ["M9", 93.800, 243.500],
  ["M9", 85.160, 231.500],
  ["M9", 85.160, 237.500],
  ["M9", 85.160, 243.500],
  ["M9", 93.800, 281.500],
  ["M9", 93.800, 287.500],
  ["M9", 93.800, 293.500],
  ["M9", 85.160, 281.500],
  ["M9", 85.160, 287.500],
  ["M9", 85.160, 293.500],
  ["M9", 93.800, 331.500],
  ["M9", 93.800, 337.500],
  ["M9", 93.800, 343.500],
  ["M9", 85.160, 331.500],
  ["M9", 85.160, 337.500],
  ["M9", 85.160, 343.500],
  ["M9", 119.720, 6.500],
  ["M9", 119.720, 12.500],
  ["M9", 119.720, 18.500],
  ["M9", 111.080, 6.500],
  ["M9", 111.080, 12.500],
  ["M9", 111.080, 18.500],
  ["M9", 119.720, 56.500],
  ["M9", 119.720, 62.500],
  ["M9", 119.720, 68.500],
  ["M9", 111.080, 56.500],
  ["M9", 111.080, 62.500],
  ["M9", 111.080, 68.500],
  ["M9", 119.720, 106.500],
  ["M9", 119.720, 112.500],
  ["M9", 119.720, 118.500],
  ["M9", 111.080, 106.500],
  ["M9", 111.080, 112.500],
  ["M9", 111.080, 118.500],
  ["M9", 119.720, 156.500],
  ["M9", 119.720, 162.500],
  ["M9", 119.720, 168.500],
  ["M9", 111.080, 156.500],
  ["M9", 111.080, 162.500],
  ["M9", 111.080, 168.500],
  ["M9", 119.720, 206.500],
  ["M9", 119.720, 212.500],
  ["M9", 119.720, 218.500],
  ["M9", 111.080, 206.500],
  ["M9", 111.080, 212.500],
  ["M9", 111.080, 218.500],
  ["M9", 119.720, 256.500],
  ["M9", 119.720, 262.500],
  ["M9", 119.720, 268.500],
  ["M9", 111.080, 256.500],
  ["M9", 111.080, 262.500],
  ["M9", 111.080, 268.500],
  ["M9", 119.720, 306.500],
  ["M9", 119.720, 312.500],
  ["M9", 119.720, 318.500],
  ["M9", 111.080, 306.500],
  ["M9", 111.080, 312.500],
  ["M9", 111.080, 318.500],
  ["M9", 119.720, 356.500],
  ["M9", 119.720, 362.500],
  ["M9", 119.720, 368.500],
  ["M9", 111.080, 356.500],
  ["M9", 111.080, 362.500],
  ["M9", 111.080, 368.500],
  ["M9", 137.000, 31.500],
  ["M9", 137.000, 37.500],
  ["M9", 137.000, 43.500],
  ["M9", 137.000, 81.500],
  ["M9", 137.000, 87.500],
  ["M9", 137.000, 93.500],
  ["M9", 137.000, 131.500],
  ["M9", 137.000, 137.500],
  ["M9", 137.000, 143.500],
  ["M9", 137.000, 181.500],
  ["M9", 137.000, 187.500],
  ["M9", 137.000, 193.500],
  ["M9", 137.000, 231.500],
  ["M9", 137.000, 237.500],
  ["M9", 137.000, 243.500],
  ["M9", 137.000, 281.500],
  ["M9", 137.000, 287.500],
  ["M9", 137.000, 293.500],
  ["M9", 137.000, 331.500],
  ["M9", 137.000, 337.500],
  ["M9", 137.000, 343.500],
  ["M9", 162.920, 6.500],
  ["M9", 162.920, 12.500],
  ["M9", 162.920, 18.500],
  ["M9", 162.920, 56.500],
  ["M9", 162.920, 62.500],
  ["M9", 162.920, 68.500],
  ["M9", 162.920, 106.500],
  ["M9", 162.920, 112.500],
  ["M9", 162.920, 118.500],
  ["M9", 162.920, 156.500],
  ["M9", 162.920, 162.500],
  ["M9", 162.920, 168.500],
  ["M9", 162.920, 206.500],
  ["M9", 162.920, 212.500],
  ["M9", 162.920, 218.500],
  ["M9", 162.920, 256.500],
  ["M9", 162.920, 262.500],
  ["M9", 162.920, 268.500],
  ["M9", 162.920, 306.500],
  ["M9", 162.920, 312.500],
  ["M9", 162.920, 318.500],
  ["M9", 162.920, 356.500],
  ["M9", 162.920, 362.500],
  ["M9", 162.920, 368.500],
  ["M9", 188.840, 31.500],
  ["M9", 188.840, 37.500],
  ["M9", 188.840, 43.500],
  ["M9", 180.200, 31.500],
  ["M9", 180.200, 37.500],
  ["M9", 180.200, 43.500],
  ["M9", 188.840, 81.500],
  ["M9", 188.840, 87.500],
  ["M9", 188.840, 93.500],
  ["M9", 180.200, 81.500],
  ["M9", 180.200, 87.500],
  ["M9", 180.200, 93.500],
  ["M9", 188.840, 131.500],
  ["M9", 188.840, 137.500],
  ["M9", 188.840, 143.500],
  ["M9", 180.200, 131.500],
  ["M9", 180.200, 137.500],
  ["M9", 180.200, 143.500],
  ["M9", 188.840, 181.500],
  ["M9", 188.840, 187.500],
  ["M9", 188.840, 193.500],
  ["M9", 180.200, 181.500],
  ["M9", 180.200, 187.500],
  ["M9", 180.200, 193.500],
  ["M9", 188.840, 231.500],
  ["M9", 188.840, 237.500],
  ["M9", 188.840, 243.500],
  ["M9", 180.200, 231.500],
  ["M9", 180.200, 237.500],
  ["M9", 180.200, 243.500],
  ["M9", 188.840, 281.500],
  ["M9", 188.840, 287.500],
  ["M9", 188.840, 293.500],
  ["M9", 180.200, 281.500],
  ["M9", 180.200, 287.500],
  ["M9", 180.200, 293.500],
  ["M9", 188.840, 331.500],
  ["M9", 188.840, 337.500],
  ["M9", 188.840, 343.500],
  ["M9", 180.200, 331.500],
  ["M9", 180.200, 337.500],
  ["M9", 180.200, 343.500],
  ["M9", 214.760, 6.500],
  ["M9", 214.760, 12.500],
  ["M9", 214.760, 18.500],
  ["M9", 206.120, 6.500],
  ["M9", 206.120, 12.500],
  ["M9", 206.120, 18.500],
  ["M9", 214.760, 56.500],
  ["M9", 214.760, 62.500],
  ["M9", 214.760, 68.500],
  ["M9", 206.120, 56.500],
  ["M9", 206.120, 62.500],
  ["M9", 206.120, 68.500],
  ["M9", 214.760, 106.500],
  ["M9", 214.760, 112.500],
  ["M9", 214.760, 118.500],
  ["M9", 206.120, 106.500],
  ["M9", 206.120, 112.500],
  ["M9", 206.120, 118.500],
  ["M9", 214.760, 156.500],
  ["M9", 214.760, 162.500],
  ["M9", 214.760, 168.500],
  ["M9", 206.120, 156.500],
  ["M9", 206.120, 162.500],
  ["M9", 206.120, 168.500],
  ["M9", 214.760, 206.500],
  ["M9", 214.760, 212.500],
  ["M9", 214.760, 218.500],
  ["M9", 206.120, 206.500],
  ["M9", 206.120, 212.500],
  ["M9", 206.120, 218.500],
  ["M9", 214.760, 256.500],
  ["M9", 214.760, 262.500],
  ["M9", 214.760, 268.500],
  ["M9", 206.120, 256.500],
  ["M9", 206.120, 262.500],
  ["M9", 206.120, 268.500],
  ["M9", 214.760, 306.500],
  ["M9", 214.760, 312.500],
  ["M9", 214.760, 318.500],
  ["M9", 206.120, 306.500],
  ["M9", 206.120, 312.500],
  ["M9", 206.120, 318.500],
  ["M9", 214.760, 356.500],
  ["M9", 214.760, 362.500],
  ["M9", 214.760, 368.500],
  ["M9", 206.120, 356.500],
  ["M9", 206.120, 362.500],
  ["M9", 206.120, 368.500],
  ["M9", 240.680, 31.500],
  ["M9", 240.680, 37.500],
  ["M9", 240.680, 43.500],
  ["M9", 232.040, 31.500],
  ["M9", 232.040, 37.500],
  ["M9", 232.040, 43.500],
  ["M9", 240.680, 81.500],
  ["M9", 240.680, 87.500],
  ["M9", 240.680, 93.500],
  ["M9", 232.040, 81.500],
  ["M9", 232.040, 87.500],
  ["M9", 232.040, 93.500],
  ["M9", 240.680, 131.500],
  ["M9", 240.680, 137.500],
  ["M9", 240.680, 143.500],
  ["M9", 232.040, 131.500],
  ["M9", 232.040, 137.500],
  ["M9", 232.040, 143.500],
  ["M9", 240.680, 181.500],
  ["M9", 240.680, 187.500],
  ["M9", 240.680, 193.500],
  ["M9", 232.040, 181.500],
  ["M9", 232.040, 187.500],
  ["M9", 232.040, 193.500],
  ["M9", 240.680, 231.500],
  ["M9", 240.680, 237.500],
  ["M9", 240.680, 243.500],
  ["M9", 232.040, 231.500],
  ["M9", 232.040, 237.500],
  ["M9", 232.040, 243.500],
  ["M9", 266.600, 6.500],
  ["M9", 266.600, 12.500],
  ["M9", 266.600, 18.500],
  ["M9", 257.960, 6.500],
  ["M9", 257.960, 12.500],
  ["M9", 257.960, 18.500],
  ["M9", 266.600, 56.500],
  ["M9", 266.600, 62.500],
  ["M9", 266.600, 68.500],
  ["M9", 257.960, 56.500],
  ["M9", 257.960, 62.500],
  ["M9", 257.960, 68.500],
  ["M9", 266.600, 106.500],
  ["M9", 266.600, 112.500],
  ["M9", 266.600, 118.500],
  ["M9", 257.960, 106.500],
  ["M9", 257.960, 112.500],
  ["M9", 257.960, 118.500],
  ["M9", 266.600, 156.500],
  ["M9", 266.600, 162.500],
  ["M9", 266.600, 168.500],
  ["M9", 257.960, 156.500],
  ["M9", 257.960, 162.500],
  ["M9", 257.960, 168.500],
  ["M9", 266.600, 206.500],
  ["M9", 266.600, 212.500],
  ["M9", 266.600, 218.500],
  ["M9", 257.960, 206.500],
  ["M9", 257.960, 212.500],
  ["M9", 257.960, 218.500],
  ["M9", 292.520, 31.500],
  ["M9", 292.520, 37.500],
  ["M9", 292.520, 43.500],
  ["M9", 283.880, 31.500],
  ["M9", 283.880, 37.500],
  ["M9", 283.880, 43.500],
  ["M9", 292.520, 81.500],
  ["M9", 292.520, 87.500],
  ["M9", 292.520, 93.500],
  ["M9", 283.880, 81.500],
  ["M9", 283.880, 87.500],
  ["M9", 283.880, 93.500],
  ["M9", 292.520, 131.500],
  ["M9", 292.520, 137.500],
  ["M9", 292.520, 143.500],
  ["M9", 283.880, 131.500],
  ["M9", 283.880, 137.500],
  ["M9", 283.880, 143.500],
  ["M9", 292.520, 181.500],
  ["M9", 292.520, 187.500],
  ["M9", 292.520, 193.500],
  ["M9", 283.880, 181.500],
  ["M9", 283.880, 187.500],
  ["M9", 283.880, 193.500],
  ["M9", 292.520, 231.500],
  ["M9", 292.520, 237.500],
  ["M9", 292.520, 243.500],
  ["M9", 283.880, 231.500],
  ["M9", 283.880, 237.500],
  ["M9", 283.880, 243.500],
  ["M9", 318.440, 6.500],
  ["M9", 318.440, 12.500],
  ["M9", 318.440, 18.500],
  ["M9", 309.800, 6.500],
  ["M9", 309.800, 12.500],
  ["M9", 309.800, 18.500],
  ["M9", 318.440, 56.500],
  ["M9", 318.440, 62.500],
  ["M9", 318.440, 68.500],
  ["M9", 309.800, 56.500],
  ["M9", 309.800, 62.500],
  ["M9", 309.800, 68.500],
  ["M9", 318.440, 106.500],
  ["M9", 318.440, 112.500],
  ["M9", 318.440, 118.500],
  ["M9", 309.800, 106.500],
  ["M9", 309.800, 112.500],
  ["M9", 309.800, 118.500],
  ["M9", 318.440, 156.500],
  ["M9", 318.440, 162.500],
  ["M9", 318.440, 168.500],
  ["M9", 309.800, 156.500],
  ["M9", 309.800, 162.500],
  ["M9", 309.800, 168.500],
  ["M9", 318.440, 206.500],
  ["M9", 318.440, 212.500],
  ["M9", 318.440, 218.500],
  ["M9", 309.800, 206.500],
  ["M9", 309.800, 212.500],
  ["M9", 309.800, 218.500],
  ["M9", 344.360, 31.500],
  ["M9", 344.360, 37.500],
  ["M9", 344.360, 43.500],
  ["M9", 335.720, 31.500],
  ["M9", 335.720, 37.500],
  ["M9", 335.720, 43.500],
  ["M9", 344.360, 81.500],
  ["M9", 344.360, 87.500],
  ["M9", 344.360, 93.500],
  ["M9", 335.720, 81.500],
  ["M9", 335.720, 87.500],
  ["M9", 335.720, 93.500],
  ["M9", 344.360, 131.500],
  ["M9", 344.360, 137.500],
  ["M9", 344.360, 143.500],
  ["M9", 335.720, 131.500],
  ["M9", 335.720, 137.500],
  ["M9", 335.720, 143.500],
  ["M9", 344.360, 181.500],
  ["M9", 344.360, 187.500],
  ["M9", 344.360, 193.500],
  ["M9", 335.720, 181.500],
  ["M9", 335.720, 187.500],
  ["M9", 335.720, 193.500],
  ["M9", 344.360, 231.500],
  ["M9", 344.360, 237.500],
  ["M9", 344.360, 243.500],
  ["M9", 335.720, 231.500],
  ["M9", 335.720, 237.500],
  ["M9", 335.720, 243.500],
]
VSS = [
  ["M9", 20.360, 31.500],
  ["M9", 20.360, 37.500],
  ["M9", 20.360, 43.500],
  ["M9", 11.720, 31.500],
  ["M9", 11.720, 37.500],
  ["M9", 11.720, 43.500],
  ["M9", 20.360, 81.500],
  ["M9", 20.360, 87.500],
  ["M9", 20.360, 93.500],
  ["M9", 11.720, 81.500],
  ["M9", 11.720, 87.500],
  ["M9", 11.720, 93.500],
  ["M9", 20.360, 131.500],
  ["M9", 20.360, 137.500],
  ["M9", 20.360, 143.500],
  ["M9", 11.720, 131.500],
  ["M9", 11.720, 137.500],
  ["M9", 11.720, 143.500],
  ["M9", 20.360, 181.500],
  ["M9", 20.360, 187.500],
  ["M9", 20.360, 193.500],
  ["M9", 11.720, 181.500],
  ["M9", 11.720, 187.500],
  ["M9", 11.720, 193.500],
  ["M9", 20.360, 231.500],
  ["M9", 20.360, 237.500],
  ["M9", 20.360, 243.500],
  ["M9", 11.720, 231.500],
  ["M9", 11.720, 237.500],
  ["M9", 11.720, 243.500],
  ["M9", 20.360, 281.500],
  ["M9", 20.360, 287.500],
  ["M9", 20.360, 293.500],
  ["M9", 11.720, 281.500],
  ["M9", 11.720, 287.500],
  ["M9", 11.720, 293.500],
  ["M9", 20.360, 331.500],
  ["M9", 20.360, 337.500],
  ["M9", 20.360, 343.500],
  ["M9", 11.720, 331.500],
  ["M9", 11.720, 337.500],
  ["M9", 11.720, 343.500],
  ["M9", 37.640, 6.500],
  ["M9", 37.640, 12.500],
  ["M9", 37.640, 18.500],
  ["M9", 37.640, 56.500],
  ["M9", 37.640, 62.500],
  ["M9", 37.640, 68.500],
  ["M9", 37.640, 106.500],
  ["M9", 37.640, 112.500],
  ["M9", 37.640, 118.500],
  ["M9", 37.640, 156.500],
  ["M9", 37.640, 162.500],
  ["M9", 37.640, 168.500],
  ["M9", 37.640, 206.500],
  ["M9", 37.640, 212.500],
  ["M9", 37.640, 218.500],
  ["M9", 37.640, 256.500],
  ["M9", 37.640, 262.500],
  ["M9", 37.640, 268.500],
  ["M9", 37.640, 306.500],
  ["M9", 37.640, 312.500],
  ["M9", 37.640, 318.500],
  ["M9", 37.640, 356.500],
  ["M9", 37.640, 362.500],
  ["M9", 37.640, 368.500],
  ["M9", 63.560, 31.500],
  ["M9", 63.560, 37.500],
  ["M9", 63.560, 43.500],
  ["M9", 54.920, 31.500],
  ["M9", 54.920, 37.500],
  ["M9", 54.920, 43.500],
  ["M9", 63.560, 81.500],
  ["M9", 63.560, 87.500],
  ["M9", 63.560, 93.500],
  ["M9", 54.920, 81.500],
  ["M9", 54.920, 87.500],
  ["M9", 54.920, 93.500],
  ["M9", 63.560, 131.500],
  ["M9", 63.560, 137.500],
  ["M9", 63.560, 143.500],
  ["M9", 54.920, 131.500],
  ["M9", 54.920, 137.500],
  ["M9", 54.920, 143.500],
  ["M9", 63.560, 181.500],
  ["M9", 63.560, 187.500],
  ["M9", 63.560, 193.500],
  ["M9", 54.920, 181.500],
  ["M9", 54.920, 187.500],
  ["M9", 54.920, 193.500],
  ["M9", 63.560, 231.500],
  ["M9", 63.560, 237.500],
  ["M9", 63.560, 243.500],
  ["M9", 54.920, 231.500],
  ["M9", 54.920, 237.500],
  ["M9", 54.920, 243.500],
  ["M9", 63.560, 281.500],
  ["M9", 63.560, 287.500],
  ["M9", 63.560, 293.500],
  ["M9", 54.920, 281.500],
  ["M9", 54.920, 287.500],
  ["M9", 54.920, 293.500],
  ["M9", 63.560, 331.500],
  ["M9", 63.560, 337.500],
  ["M9", 63.560, 343.500],
  ["M9", 54.920, 331.500],
  ["M9", 54.920, 337.500],
  ["M9", 54.920, 343.500],
  ["M9", 89.480, 6.500],
  ["M9", 89.480, 12.500],
  ["M9", 89.480, 18.500],
  ["M9", 80.840, 6.500],
  ["M9", 80.840, 12.500],
  ["M9", 80.840, 18.500],
  ["M9", 89.480, 56.500],
  ["M9", 89.480, 62.500],
  ["M9", 89.480, 68.500],
  ["M9", 80.840, 56.500],
  ["M9", 80.840, 62.500],
  ["M9", 80.840, 68.500],
  ["M9", 89.480, 106.500],
  ["M9", 89.480, 112.500],
  ["M9", 89.480, 118.500],
  ["M9", 80.840, 106.500],
  ["M9", 80.840, 112.500],
  ["M9", 80.840, 118.500],
  ["M9", 89.480, 156.500],
  ["M9", 89.480, 162.500],
  ["M9", 89.480, 168.500],
  ["M9", 80.840, 156.500],
  ["M9", 80.840, 162.500],
  ["M9", 80.840, 168.500],
  ["M9", 89.480, 206.500],
  ["M9", 89.480, 212.500],
  ["M9", 89.480, 218.500],
  ["M9", 80.840, 206.500],
  ["M9", 80.840, 212.500],
  ["M9", 80.840, 218.500],
  ["M9", 89.480, 256.500],
  ["M9", 89.480, 262.500],
  ["M9", 89.480, 268.500],
  ["M9", 80.840, 256.500],
  ["M9", 80.840, 262.500],
  ["M9", 80.840, 268.500],
  ["M9", 89.480, 306.500],
  ["M9", 89.480, 312.500],
  ["M9", 89.480, 318.500],
  ["M9", 80.840, 306.500],
  ["M9", 80.840, 312.500],
  ["M9", 80.840, 318.500],
  ["M9", 89.480, 356.500],
  ["M9", 89.480, 362.500],
  ["M9", 89.480, 368.500],
  ["M9", 80.840, 356.500],
  ["M9", 80.840, 362.500],
  ["M9", 80.840, 368.500],
  ["M9", 115.400, 31.500],
  ["M9", 115.400, 37.500],
  ["M9", 115.400, 43.500],
  ["M9", 106.760, 31.500],
  ["M9", 106.760, 37.500],
  ["M9", 106.760, 43.500],
  ["M9", 115.400, 81.500],
  ["M9", 115.400, 87.500],
  ["M9", 115.400, 93.500],
  ["M9", 106.760, 81.500],
  ["M9", 106.760, 87.500],
  ["M9", 106.760, 93.500],
  ["M9", 115.400, 131.500],
  ["M9", 115.400, 137.500],
  ["M9", 115.400, 143.500],
  ["M9", 106.760, 131.500],
  ["M9", 106.760, 137.500],
  ["M9", 106.760, 143.500],
  ["M9", 115.400, 181.500],
  ["M9", 115.400, 187.500],
  ["M9", 115.400, 193.500],
  ["M9", 106.760, 181.500],
  ["M9", 106.760, 187.500],
  ["M9", 106.760, 193.500],
  ["M9", 115.400, 231.500],
  ["M9", 115.400, 237.500],
  ["M9", 115.400, 243.500],
  ["M9", 106.760, 231.500],
  ["M9", 106.760, 237.500],
  ["M9", 106.760, 243.500],
  ["M9", 115.400, 281.500],
  ["M9", 115.400, 287.500],
  ["M9", 115.400, 293.500],
  ["M9", 106.760, 281.500],
  ["M9", 106.760, 287.500],
  ["M9", 106.760, 293.500],
  ["M9", 115.400, 331.500],
  ["M9", 115.400, 337.500],
  ["M9", 115.400, 343.500],
  ["M9", 106.760, 331.500],
  ["M9", 106.760, 337.500],
  ["M9", 106.760, 343.500],
  ["M9", 141.320, 6.500],
  ["M9", 141.320, 12.500],
  ["M9", 141.320, 18.500],
  ["M9", 132.680, 6.500],
  ["M9", 132.680, 12.500],
  ["M9", 132.680, 18.500],
  ["M9", 141.320, 56.500],
  ["M9", 141.320, 62.500],
  ["M9", 141.320, 68.500],
  ["M9", 132.680, 56.500],
  ["M9", 132.680, 62.500],
  ["M9", 132.680, 68.500],
  ["M9", 141.320, 106.500],
  ["M9", 141.320, 112.500],
  ["M9", 141.320, 118.500],
  ["M9", 132.680, 106.500],
  ["M9", 132.680, 112.500],
  ["M9", 132.680, 118.500],
  ["M9", 141.320, 156.500],
  ["M9", 141.320, 162.500],
  ["M9", 141.320, 168.500],
  ["M9", 132.680, 156.500],
  ["M9", 132.680, 162.500],
  ["M9", 132.680, 168.500],
  ["M9", 141.320, 206.500],
  ["M9", 141.320, 212.500],
  ["M9", 141.320, 218.500],
  ["M9", 132.680, 206.500],
  ["M9", 132.680, 212.500],
  ["M9", 132.680, 218.500],
  ["M9", 141.320, 256.500],
  ["M9", 141.320, 262.500],
  ["M9", 141.320, 268.500],
  ["M9", 132.680, 256.500],
  ["M9", 132.680, 262.500],
  ["M9", 132.680, 268.500],
  ["M9", 141.320, 306.500],
  ["M9", 141.320, 312.500],
  ["M9", 141.320, 318.500],
  ["M9", 132.680, 306.500],
  ["M9", 132.680, 312.500],
  ["M9", 132.680, 318.500],
  ["M9", 141.320, 356.500],
  ["M9", 141.320, 362.500],
  ["M9", 141.320, 368.500],
  ["M9", 132.680, 356.500],
  ["M9", 132.680, 362.500],
  ["M9", 132.680, 368.500],
  ["M9", 167.240, 31.500],
  ["M9", 167.240, 37.500],
  ["M9", 167.240, 43.500],
  ["M9", 158.600, 31.500],
  ["M9", 158.600, 37.500],
  ["M9", 158.600, 43.500],
  ["M9", 167.240, 81.500],
  ["M9", 167.240, 87.500],
  ["M9", 167.240, 93.500],
  ["M9", 158.600, 81.500],
  ["M9", 158.600, 87.500],
  ["M9", 158.600, 93.500],
  ["M9", 167.240, 131.500],
  ["M9", 167.240, 137.500],
  ["M9", 167.240, 143.500],
  ["M9", 158.600, 131.500],
  ["M9", 158.600, 137.500],
  ["M9", 158.600, 143.500],
  ["M9", 167.240, 181.500],
  ["M9", 167.240, 187.500],
  ["M9", 167.240, 193.500],
  ["M9", 158.600, 181.500],
  ["M9", 158.600, 187.500],
  ["M9", 158.600, 193.500],
  ["M9", 167.240, 231.500],
  ["M9", 167.240, 237.500],
  ["M9", 167.240, 243.500],
  ["M9", 158.600, 231.500],
  ["M9", 158.600, 237.500],
  ["M9", 158.600, 243.500],
  ["M9", 167.240, 281.500],
  ["M9", 167.240, 287.500],
  ["M9", 167.240, 293.500],
  ["M9", 158.600, 281.500],
  ["M9", 158.600, 287.500],
  ["M9", 158.600, 293.500],
  ["M9", 167.240, 331.500],
  ["M9", 167.240, 337.500],
  ["M9", 167.240, 343.500],
  ["M9", 158.600, 331.500],
  ["M9", 158.600, 337.500],
  ["M9", 158.600, 343.500],
  ["M9", 193.160, 6.500],
  ["M9", 193.160, 12.500],
  ["M9", 193.160, 18.500],
  ["M9", 184.520, 6.500],
  ["M9", 184.520, 12.500],
  ["M9", 184.520, 18.500],
  ["M9", 193.160, 56.500],
  ["M9", 193.160, 62.500],
  ["M9", 193.160, 68.500],
  ["M9", 184.520, 56.500],
  ["M9", 184.520, 62.500],
  ["M9", 184.520, 68.500],
  ["M9", 193.160, 106.500],
  ["M9", 193.160, 112.500],
  ["M9", 193.160, 118.500],
  ["M9", 184.520, 106.500],
  ["M9", 184.520, 112.500],
  ["M9", 184.520, 118.500],
  ["M9", 193.160, 156.500],
  ["M9", 193.160, 162.500],
  ["M9", 193.160, 168.500],
  ["M9", 184.520, 156.500],
  ["M9", 184.520, 162.500],
  ["M9", 184.520, 168.500],
  ["M9", 193.160, 206.500],
  ["M9", 193.160, 212.500],
  ["M9", 193.160, 218.500],
  ["M9", 184.520, 206.500],
  ["M9", 184.520, 212.500],
  ["M9", 184.520, 218.500],
  ["M9", 193.160, 256.500],
  ["M9", 193.160, 262.500],
  ["M9", 193.160, 268.500],
  ["M9", 184.520, 256.500],
  ["M9", 184.520, 262.500],
  ["M9", 184.520, 268.500],
  ["M9", 193.160, 306.500],
  ["M9", 193.160, 312.500],
  ["M9", 193.160, 318.500],
  ["M9", 184.520, 306.500],
  ["M9", 184.520, 312.500],
  ["M9", 184.520, 318.500],
  ["M9", 193.160, 356.500],
  ["M9", 193.160, 362.500],
  ["M9", 193.160, 368.500],
  ["M9", 184.520, 356.500],
  ["M9", 184.520, 362.500],
  ["M9", 184.520, 368.500],
  ["M9", 219.080, 31.500],
  ["M9", 219.080, 37.500],
  ["M9", 219.080, 43.500],
  ["M9", 210.440, 31.500],
  ["M9", 210.440, 37.500],
  ["M9", 210.440, 43.500],
  ["M9", 219.080, 81.500],
  ["M9", 219.080, 87.500],
  ["M9", 219.080, 93.500],
  ["M9", 210.440, 81.500],
  ["M9", 210.440, 87.500],
  ["M9", 210.440, 93.500],
  ["M9", 219.080, 131.500],
  ["M9", 219.080, 137.500],
  ["M9", 219.080, 143.500],
  ["M9", 210.440, 131.500],
  ["M9", 210.440, 137.500],
  ["M9", 210.440, 143.500],
  ["M9", 219.080, 181.500],
  ["M9", 219.080, 187.500],
  ["M9", 219.080, 193.500],
  ["M9", 210.440, 181.500],
  ["M9", 210.440, 187.500],
  ["M9", 210.440, 193.500],
  ["M9", 219.080, 231.500],
  ["M9", 219.080, 237.500],
  ["M9", 219.080, 243.500],
  ["M9", 210.440, 231.500],
  ["M9", 210.440, 237.500],
  ["M9", 210.440, 243.500],
  ["M9", 219.080, 281.500],
  ["M9", 219.080, 287.500],
  ["M9", 219.080, 293.500],
  ["M9", 210.440, 281.500],
  ["M9", 210.440, 287.500],
  ["M9", 210.440, 293.500],
  ["M9", 219.080, 331.500],
  ["M9", 219.080, 337.500],
  ["M9", 219.080, 343.500],
  ["M9", 210.440, 331.500],
  ["M9", 210.440, 337.500],
  ["M9", 210.440, 343.500],
  ["M9", 245.000, 6.500],
  ["M9", 245.000, 12.500],
  ["M9", 245.000, 18.500],
  ["M9", 236.360, 6.500],
  ["M9", 236.360, 12.500],
  ["M9", 236.360, 18.500],
  ["M9", 245.000, 56.500],
  ["M9", 245.000, 62.500],
  ["M9", 245.000, 68.500],
  ["M9", 236.360, 56.500],
  ["M9", 236.360, 62.500],
  ["M9", 236.360, 68.500],
  ["M9", 245.000, 106.500],
  ["M9", 245.000, 112.500],
  ["M9", 245.000, 118.500],
  ["M9", 236.360, 106.500],
  ["M9", 236.360, 112.500],
  ["M9", 236.360, 118.500],
  ["M9", 245.000, 156.500],
  ["M9", 245.000, 162.500],
  ["M9", 245.000, 168.500],
  ["M9", 236.360, 156.500],
  ["M9", 236.360, 162.500],
  ["M9", 236.360, 168.500],
  ["M9", 245.000, 206.500],
  ["M9", 245.000, 212.500],
  ["M9", 245.000, 218.500],
  ["M9", 236.360, 206.500],
  ["M9", 236.360, 212.500],
  ["M9", 236.360, 218.500],
  ["M9", 262.280, 31.500],
  ["M9", 262.280, 37.500],
  ["M9", 262.280, 43.500],
  ["M9", 262.280, 81.500],
  ["M9", 262.280, 87.500],
  ["M9", 262.280, 93.500],
  ["M9", 262.280, 131.500],
  ["M9", 262.280, 137.500],
  ["M9", 262.280, 143.500],
  ["M9", 262.280, 181.500],
  ["M9", 262.280, 187.500],
  ["M9", 262.280, 193.500],
  ["M9", 262.280, 231.500],
  ["M9", 262.280, 237.500],
  ["M9", 262.280, 243.500],
  ["M9", 288.200, 6.500],
  ["M9", 288.200, 12.500],
  ["M9", 288.200, 18.500],
  ["M9", 279.560, 6.500],
  ["M9", 279.560, 12.500],
  ["M9", 279.560, 18.500],
  ["M9", 288.200, 56.500],
  ["M9", 288.200, 62.500],
  ["M9", 288.200, 68.500],
  ["M9", 279.560, 56.500],
  ["M9", 279.560, 62.500],
  ["M9", 279.560, 68.500],
  ["M9", 288.200, 106.500],
  ["M9", 288.200, 112.500],
  ["M9", 288.200, 118.500],
  ["M9", 279.560, 106.500],
  ["M9", 279.560, 112.500],
  ["M9", 279.560, 118.500],
  ["M9", 288.200, 156.500],
  ["M9", 288.200, 162.500],
  ["M9", 288.200, 168.500],
  ["M9", 279.560, 156.500],
  ["M9", 279.560, 162.500],
  ["M9", 279.560, 168.500],
  ["M9", 288.200, 206.500],
  ["M9", 288.200, 212.500],
  ["M9", 288.200, 218.500],
  ["M9", 279.560, 206.500],
  ["M9", 279.560, 212.500],
  ["M9", 279.560, 218.500],
  ["M9", 314.120, 31.500],
  ["M9", 314.120, 37.500],
  ["M9", 314.120, 43.500],
  ["M9", 305.480, 31.500],
  ["M9", 305.480, 37.500],
  ["M9", 305.480, 43.500],
  ["M9", 314.120, 81.500],
  ["M9", 314.120, 87.500],
  ["M9", 314.120, 93.500],
  ["M9", 305.480, 81.500],
  ["M9", 305.480, 87.500],
  ["M9", 305.480, 93.500],
  ["M9", 314.120, 131.500],
  ["M9", 314.120, 137.500],
  ["M9", 314.120, 143.500],
  ["M9", 305.480, 131.500],
  ["M9", 305.480, 137.500],
  ["M9", 305.480, 143.500],
  ["M9", 314.120, 181.500],
  ["M9", 314.120, 187.500],
  ["M9", 314.120, 193.500],
  ["M9", 305.480, 181.500],
  ["M9", 305.480, 187.500],
  ["M9", 305.480, 193.500],
  ["M9", 314.120, 231.500],
  ["M9", 314.120, 237.500],
  ["M9", 314.120, 243.500],
  ["M9", 305.480, 231.500],
  ["M9", 305.480, 237.500],
  ["M9", 305.480, 243.500],
  ["M9", 340.040, 6.500],
  ["M9", 340.040, 12.500],
  ["M9", 340.040, 18.500],
  ["M9", 331.400, 6.500],
  ["M9", 331.400, 12.500],
  ["M9", 331.400, 18.500],
  ["M9", 340.040, 56.500],
  ["M9", 340.040, 62.500],
  ["M9", 340.040, 68.500],
  ["M9", 331.400, 56.500],
  ["M9", 331.400, 62.500],
  ["M9", 331.400, 68.500],
  ["M9", 340.040, 106.500],
  ["M9", 340.040, 112.500],
  ["M9", 340.040, 118.500],
  ["M9", 331.400, 106.500],
  ["M9", 331.400, 112.500],
  ["M9", 331.400, 118.500],
  ["M9", 340.040, 156.500],
  ["M9", 340.040, 162.500],
  ["M9", 340.040, 168.500],
  ["M9", 331.400, 156.500],
  ["M9", 331.400, 162.500],
  ["M9", 331.400, 168.500],
  ["M9", 340.040, 206.500],
  ["M9", 340.040, 212.500],
  ["M9", 340.040, 218.500],
  ["M9", 331.400, 206.500],
  ["M9", 331.400, 212.500],
  ["M9", 331.400, 218.500],
]
