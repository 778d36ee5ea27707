# Written by flow/sf_top/write_bumps.tcl from final.odb: 54 bumps at 50.0 um, 16.0 um pads
[power]
sources.VDD = [
  ["M9", 38.227, 21.220],
  ["M9", 38.227, 25.220],
  ["M9", 38.227, 29.220],
  ["M9", 38.227, 33.220],
  ["M9", 29.894, 21.220],
  ["M9", 29.894, 25.220],
  ["M9", 29.894, 29.220],
  ["M9", 29.894, 33.220],
  ["M9", 138.223, 21.220],
  ["M9", 138.223, 25.220],
  ["M9", 138.223, 29.220],
  ["M9", 138.223, 33.220],
  ["M9", 129.890, 21.220],
  ["M9", 129.890, 25.220],
  ["M9", 129.890, 29.220],
  ["M9", 129.890, 33.220],
  ["M9", 238.219, 21.220],
  ["M9", 238.219, 25.220],
  ["M9", 238.219, 29.220],
  ["M9", 238.219, 33.220],
  ["M9", 229.886, 21.220],
  ["M9", 229.886, 25.220],
  ["M9", 229.886, 29.220],
  ["M9", 229.886, 33.220],
  ["M9", 338.215, 21.220],
  ["M9", 338.215, 25.220],
  ["M9", 338.215, 29.220],
  ["M9", 338.215, 33.220],
  ["M9", 329.882, 21.220],
  ["M9", 329.882, 25.220],
  ["M9", 329.882, 29.220],
  ["M9", 329.882, 33.220],
  ["M9", 438.211, 21.220],
  ["M9", 438.211, 25.220],
  ["M9", 438.211, 29.220],
  ["M9", 438.211, 33.220],
  ["M9", 429.878, 21.220],
  ["M9", 429.878, 25.220],
  ["M9", 429.878, 29.220],
  ["M9", 429.878, 33.220],
  ["M9", 538.207, 21.220],
  ["M9", 538.207, 25.220],
  ["M9", 538.207, 29.220],
  ["M9", 538.207, 33.220],
  ["M9", 529.874, 21.220],
  ["M9", 529.874, 25.220],
  ["M9", 529.874, 29.220],
  ["M9", 529.874, 33.220],
  ["M9", 638.203, 21.220],
  ["M9", 638.203, 25.220],
  ["M9", 638.203, 29.220],
  ["M9", 638.203, 33.220],
  ["M9", 629.870, 21.220],
  ["M9", 629.870, 25.220],
  ["M9", 629.870, 29.220],
  ["M9", 629.870, 33.220],
  ["M9", 738.199, 21.220],
  ["M9", 738.199, 25.220],
  ["M9", 738.199, 29.220],
  ["M9", 738.199, 33.220],
  ["M9", 729.866, 21.220],
  ["M9", 729.866, 25.220],
  ["M9", 729.866, 29.220],
  ["M9", 729.866, 33.220],
  ["M9", 838.195, 21.220],
  ["M9", 838.195, 25.220],
  ["M9", 838.195, 29.220],
  ["M9", 838.195, 33.220],
  ["M9", 829.862, 21.220],
  ["M9", 829.862, 25.220],
  ["M9", 829.862, 29.220],
  ["M9", 829.862, 33.220],
  ["M9", 88.225, 71.220],
  ["M9", 88.225, 75.220],
  ["M9", 88.225, 79.220],
  ["M9", 88.225, 83.220],
  ["M9", 79.892, 71.220],
  ["M9", 79.892, 75.220],
  ["M9", 79.892, 79.220],
  ["M9", 79.892, 83.220],
  ["M9", 188.221, 71.220],
  ["M9", 188.221, 75.220],
  ["M9", 188.221, 79.220],
  ["M9", 188.221, 83.220],
  ["M9", 179.888, 71.220],
  ["M9", 179.888, 75.220],
  ["M9", 179.888, 79.220],
  ["M9", 179.888, 83.220],
  ["M9", 288.217, 71.220],
  ["M9", 288.217, 75.220],
  ["M9", 288.217, 79.220],
  ["M9", 288.217, 83.220],
  ["M9", 279.884, 71.220],
  ["M9", 279.884, 75.220],
  ["M9", 279.884, 79.220],
  ["M9", 279.884, 83.220],
  ["M9", 388.213, 71.220],
  ["M9", 388.213, 75.220],
  ["M9", 388.213, 79.220],
  ["M9", 388.213, 83.220],
  ["M9", 379.880, 71.220],
  ["M9", 379.880, 75.220],
  ["M9", 379.880, 79.220],
  ["M9", 379.880, 83.220],
  ["M9", 488.209, 71.220],
  ["M9", 488.209, 75.220],
  ["M9", 488.209, 79.220],
  ["M9", 488.209, 83.220],
  ["M9", 479.876, 71.220],
  ["M9", 479.876, 75.220],
  ["M9", 479.876, 79.220],
  ["M9", 479.876, 83.220],
  ["M9", 588.205, 71.220],
  ["M9", 588.205, 75.220],
  ["M9", 588.205, 79.220],
  ["M9", 588.205, 83.220],
  ["M9", 579.872, 71.220],
  ["M9", 579.872, 75.220],
  ["M9", 579.872, 79.220],
  ["M9", 579.872, 83.220],
  ["M9", 688.201, 71.220],
  ["M9", 688.201, 75.220],
  ["M9", 688.201, 79.220],
  ["M9", 688.201, 83.220],
  ["M9", 679.868, 71.220],
  ["M9", 679.868, 75.220],
  ["M9", 679.868, 79.220],
  ["M9", 679.868, 83.220],
  ["M9", 788.197, 71.220],
  ["M9", 788.197, 75.220],
  ["M9", 788.197, 79.220],
  ["M9", 788.197, 83.220],
  ["M9", 779.864, 71.220],
  ["M9", 779.864, 75.220],
  ["M9", 779.864, 79.220],
  ["M9", 779.864, 83.220],
  ["M9", 888.193, 71.220],
  ["M9", 888.193, 75.220],
  ["M9", 888.193, 79.220],
  ["M9", 888.193, 83.220],
  ["M9", 879.860, 71.220],
  ["M9", 879.860, 75.220],
  ["M9", 879.860, 79.220],
  ["M9", 879.860, 83.220],
  ["M9", 38.227, 121.220],
  ["M9", 38.227, 125.220],
  ["M9", 38.227, 129.220],
  ["M9", 38.227, 133.220],
  ["M9", 29.894, 121.220],
  ["M9", 29.894, 125.220],
  ["M9", 29.894, 129.220],
  ["M9", 29.894, 133.220],
  ["M9", 138.223, 121.220],
  ["M9", 138.223, 125.220],
  ["M9", 138.223, 129.220],
  ["M9", 138.223, 133.220],
  ["M9", 129.890, 121.220],
  ["M9", 129.890, 125.220],
  ["M9", 129.890, 129.220],
  ["M9", 129.890, 133.220],
  ["M9", 238.219, 121.220],
  ["M9", 238.219, 125.220],
  ["M9", 238.219, 129.220],
  ["M9", 238.219, 133.220],
  ["M9", 229.886, 121.220],
  ["M9", 229.886, 125.220],
  ["M9", 229.886, 129.220],
  ["M9", 229.886, 133.220],
  ["M9", 338.215, 121.220],
  ["M9", 338.215, 125.220],
  ["M9", 338.215, 129.220],
  ["M9", 338.215, 133.220],
  ["M9", 329.882, 121.220],
  ["M9", 329.882, 125.220],
  ["M9", 329.882, 129.220],
  ["M9", 329.882, 133.220],
  ["M9", 438.211, 121.220],
  ["M9", 438.211, 125.220],
  ["M9", 438.211, 129.220],
  ["M9", 438.211, 133.220],
  ["M9", 429.878, 121.220],
  ["M9", 429.878, 125.220],
  ["M9", 429.878, 129.220],
  ["M9", 429.878, 133.220],
  ["M9", 538.207, 121.220],
  ["M9", 538.207, 125.220],
  ["M9", 538.207, 129.220],
  ["M9", 538.207, 133.220],
  ["M9", 529.874, 121.220],
  ["M9", 529.874, 125.220],
  ["M9", 529.874, 129.220],
  ["M9", 529.874, 133.220],
  ["M9", 638.203, 121.220],
  ["M9", 638.203, 125.220],
  ["M9", 638.203, 129.220],
  ["M9", 638.203, 133.220],
  ["M9", 629.870, 121.220],
  ["M9", 629.870, 125.220],
  ["M9", 629.870, 129.220],
  ["M9", 629.870, 133.220],
  ["M9", 738.199, 121.220],
  ["M9", 738.199, 125.220],
  ["M9", 738.199, 129.220],
  ["M9", 738.199, 133.220],
  ["M9", 729.866, 121.220],
  ["M9", 729.866, 125.220],
  ["M9", 729.866, 129.220],
  ["M9", 729.866, 133.220],
  ["M9", 838.195, 121.220],
  ["M9", 838.195, 125.220],
  ["M9", 838.195, 129.220],
  ["M9", 838.195, 133.220],
  ["M9", 829.862, 121.220],
  ["M9", 829.862, 125.220],
  ["M9", 829.862, 129.220],
  ["M9", 829.862, 133.220],
]
sources.VSS = [
  ["M9", 84.052, 21.220],
  ["M9", 84.052, 25.220],
  ["M9", 84.052, 29.220],
  ["M9", 84.052, 33.220],
  ["M9", 75.719, 21.220],
  ["M9", 75.719, 25.220],
  ["M9", 75.719, 29.220],
  ["M9", 75.719, 33.220],
  ["M9", 184.048, 21.220],
  ["M9", 184.048, 25.220],
  ["M9", 184.048, 29.220],
  ["M9", 184.048, 33.220],
  ["M9", 175.715, 21.220],
  ["M9", 175.715, 25.220],
  ["M9", 175.715, 29.220],
  ["M9", 175.715, 33.220],
  ["M9", 284.044, 21.220],
  ["M9", 284.044, 25.220],
  ["M9", 284.044, 29.220],
  ["M9", 284.044, 33.220],
  ["M9", 275.711, 21.220],
  ["M9", 275.711, 25.220],
  ["M9", 275.711, 29.220],
  ["M9", 275.711, 33.220],
  ["M9", 384.040, 21.220],
  ["M9", 384.040, 25.220],
  ["M9", 384.040, 29.220],
  ["M9", 384.040, 33.220],
  ["M9", 375.707, 21.220],
  ["M9", 375.707, 25.220],
  ["M9", 375.707, 29.220],
  ["M9", 375.707, 33.220],
  ["M9", 484.036, 21.220],
  ["M9", 484.036, 25.220],
  ["M9", 484.036, 29.220],
  ["M9", 484.036, 33.220],
  ["M9", 475.703, 21.220],
  ["M9", 475.703, 25.220],
  ["M9", 475.703, 29.220],
  ["M9", 475.703, 33.220],
  ["M9", 584.032, 21.220],
  ["M9", 584.032, 25.220],
  ["M9", 584.032, 29.220],
  ["M9", 584.032, 33.220],
  ["M9", 575.699, 21.220],
  ["M9", 575.699, 25.220],
  ["M9", 575.699, 29.220],
  ["M9", 575.699, 33.220],
  ["M9", 684.028, 21.220],
  ["M9", 684.028, 25.220],
  ["M9", 684.028, 29.220],
  ["M9", 684.028, 33.220],
  ["M9", 675.695, 21.220],
  ["M9", 675.695, 25.220],
  ["M9", 675.695, 29.220],
  ["M9", 675.695, 33.220],
  ["M9", 784.024, 21.220],
  ["M9", 784.024, 25.220],
  ["M9", 784.024, 29.220],
  ["M9", 784.024, 33.220],
  ["M9", 775.691, 21.220],
  ["M9", 775.691, 25.220],
  ["M9", 775.691, 29.220],
  ["M9", 775.691, 33.220],
  ["M9", 884.020, 21.220],
  ["M9", 884.020, 25.220],
  ["M9", 884.020, 29.220],
  ["M9", 884.020, 33.220],
  ["M9", 875.687, 21.220],
  ["M9", 875.687, 25.220],
  ["M9", 875.687, 29.220],
  ["M9", 875.687, 33.220],
  ["M9", 34.054, 71.220],
  ["M9", 34.054, 75.220],
  ["M9", 34.054, 79.220],
  ["M9", 34.054, 83.220],
  ["M9", 25.721, 71.220],
  ["M9", 25.721, 75.220],
  ["M9", 25.721, 79.220],
  ["M9", 25.721, 83.220],
  ["M9", 134.050, 71.220],
  ["M9", 134.050, 75.220],
  ["M9", 134.050, 79.220],
  ["M9", 134.050, 83.220],
  ["M9", 125.717, 71.220],
  ["M9", 125.717, 75.220],
  ["M9", 125.717, 79.220],
  ["M9", 125.717, 83.220],
  ["M9", 234.046, 71.220],
  ["M9", 234.046, 75.220],
  ["M9", 234.046, 79.220],
  ["M9", 234.046, 83.220],
  ["M9", 225.713, 71.220],
  ["M9", 225.713, 75.220],
  ["M9", 225.713, 79.220],
  ["M9", 225.713, 83.220],
  ["M9", 334.042, 71.220],
  ["M9", 334.042, 75.220],
  ["M9", 334.042, 79.220],
  ["M9", 334.042, 83.220],
  ["M9", 325.709, 71.220],
  ["M9", 325.709, 75.220],
  ["M9", 325.709, 79.220],
  ["M9", 325.709, 83.220],
  ["M9", 434.038, 71.220],
  ["M9", 434.038, 75.220],
  ["M9", 434.038, 79.220],
  ["M9", 434.038, 83.220],
  ["M9", 425.705, 71.220],
  ["M9", 425.705, 75.220],
  ["M9", 425.705, 79.220],
  ["M9", 425.705, 83.220],
  ["M9", 534.034, 71.220],
  ["M9", 534.034, 75.220],
  ["M9", 534.034, 79.220],
  ["M9", 534.034, 83.220],
  ["M9", 525.701, 71.220],
  ["M9", 525.701, 75.220],
  ["M9", 525.701, 79.220],
  ["M9", 525.701, 83.220],
  ["M9", 634.030, 71.220],
  ["M9", 634.030, 75.220],
  ["M9", 634.030, 79.220],
  ["M9", 634.030, 83.220],
  ["M9", 625.697, 71.220],
  ["M9", 625.697, 75.220],
  ["M9", 625.697, 79.220],
  ["M9", 625.697, 83.220],
  ["M9", 734.026, 71.220],
  ["M9", 734.026, 75.220],
  ["M9", 734.026, 79.220],
  ["M9", 734.026, 83.220],
  ["M9", 725.693, 71.220],
  ["M9", 725.693, 75.220],
  ["M9", 725.693, 79.220],
  ["M9", 725.693, 83.220],
  ["M9", 834.022, 71.220],
  ["M9", 834.022, 75.220],
  ["M9", 834.022, 79.220],
  ["M9", 834.022, 83.220],
  ["M9", 825.689, 71.220],
  ["M9", 825.689, 75.220],
  ["M9", 825.689, 79.220],
  ["M9", 825.689, 83.220],
  ["M9", 84.052, 121.220],
  ["M9", 84.052, 125.220],
  ["M9", 84.052, 129.220],
  ["M9", 84.052, 133.220],
  ["M9", 75.719, 121.220],
  ["M9", 75.719, 125.220],
  ["M9", 75.719, 129.220],
  ["M9", 75.719, 133.220],
  ["M9", 184.048, 121.220],
  ["M9", 184.048, 125.220],
  ["M9", 184.048, 129.220],
  ["M9", 184.048, 133.220],
  ["M9", 175.715, 121.220],
  ["M9", 175.715, 125.220],
  ["M9", 175.715, 129.220],
  ["M9", 175.715, 133.220],
  ["M9", 284.044, 121.220],
  ["M9", 284.044, 125.220],
  ["M9", 284.044, 129.220],
  ["M9", 284.044, 133.220],
  ["M9", 275.711, 121.220],
  ["M9", 275.711, 125.220],
  ["M9", 275.711, 129.220],
  ["M9", 275.711, 133.220],
  ["M9", 384.040, 121.220],
  ["M9", 384.040, 125.220],
  ["M9", 384.040, 129.220],
  ["M9", 384.040, 133.220],
  ["M9", 375.707, 121.220],
  ["M9", 375.707, 125.220],
  ["M9", 375.707, 129.220],
  ["M9", 375.707, 133.220],
  ["M9", 484.036, 121.220],
  ["M9", 484.036, 125.220],
  ["M9", 484.036, 129.220],
  ["M9", 484.036, 133.220],
  ["M9", 475.703, 121.220],
  ["M9", 475.703, 125.220],
  ["M9", 475.703, 129.220],
  ["M9", 475.703, 133.220],
  ["M9", 584.032, 121.220],
  ["M9", 584.032, 125.220],
  ["M9", 584.032, 129.220],
  ["M9", 584.032, 133.220],
  ["M9", 575.699, 121.220],
  ["M9", 575.699, 125.220],
  ["M9", 575.699, 129.220],
  ["M9", 575.699, 133.220],
  ["M9", 684.028, 121.220],
  ["M9", 684.028, 125.220],
  ["M9", 684.028, 129.220],
  ["M9", 684.028, 133.220],
  ["M9", 675.695, 121.220],
  ["M9", 675.695, 125.220],
  ["M9", 675.695, 129.220],
  ["M9", 675.695, 133.220],
  ["M9", 784.024, 121.220],
  ["M9", 784.024, 125.220],
  ["M9", 784.024, 129.220],
  ["M9", 784.024, 133.220],
  ["M9", 775.691, 121.220],
  ["M9", 775.691, 125.220],
  ["M9", 775.691, 129.220],
  ["M9", 775.691, 133.220],
  ["M9", 884.020, 121.220],
  ["M9", 884.020, 125.220],
  ["M9", 884.020, 129.220],
  ["M9", 884.020, 133.220],
  ["M9", 875.687, 121.220],
  ["M9", 875.687, 125.220],
  ["M9", 875.687, 129.220],
  ["M9", 875.687, 133.220],
]
