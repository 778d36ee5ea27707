# Written by flow/sf_top/write_bumps.tcl from final.odb: 54 bumps at 50.0 um, 16.0 um pads
[power]
sources.VDD = [
  ["M9", 38.389, 21.220],
  ["M9", 38.389, 25.220],
  ["M9", 38.389, 29.220],
  ["M9", 38.389, 33.220],
  ["M9", 30.056, 21.220],
  ["M9", 30.056, 25.220],
  ["M9", 30.056, 29.220],
  ["M9", 30.056, 33.220],
  ["M9", 138.385, 21.220],
  ["M9", 138.385, 25.220],
  ["M9", 138.385, 29.220],
  ["M9", 138.385, 33.220],
  ["M9", 130.052, 21.220],
  ["M9", 130.052, 25.220],
  ["M9", 130.052, 29.220],
  ["M9", 130.052, 33.220],
  ["M9", 238.381, 21.220],
  ["M9", 238.381, 25.220],
  ["M9", 238.381, 29.220],
  ["M9", 238.381, 33.220],
  ["M9", 230.048, 21.220],
  ["M9", 230.048, 25.220],
  ["M9", 230.048, 29.220],
  ["M9", 230.048, 33.220],
  ["M9", 338.377, 21.220],
  ["M9", 338.377, 25.220],
  ["M9", 338.377, 29.220],
  ["M9", 338.377, 33.220],
  ["M9", 330.044, 21.220],
  ["M9", 330.044, 25.220],
  ["M9", 330.044, 29.220],
  ["M9", 330.044, 33.220],
  ["M9", 438.373, 21.220],
  ["M9", 438.373, 25.220],
  ["M9", 438.373, 29.220],
  ["M9", 438.373, 33.220],
  ["M9", 430.040, 21.220],
  ["M9", 430.040, 25.220],
  ["M9", 430.040, 29.220],
  ["M9", 430.040, 33.220],
  ["M9", 538.369, 21.220],
  ["M9", 538.369, 25.220],
  ["M9", 538.369, 29.220],
  ["M9", 538.369, 33.220],
  ["M9", 530.036, 21.220],
  ["M9", 530.036, 25.220],
  ["M9", 530.036, 29.220],
  ["M9", 530.036, 33.220],
  ["M9", 638.365, 21.220],
  ["M9", 638.365, 25.220],
  ["M9", 638.365, 29.220],
  ["M9", 638.365, 33.220],
  ["M9", 630.032, 21.220],
  ["M9", 630.032, 25.220],
  ["M9", 630.032, 29.220],
  ["M9", 630.032, 33.220],
  ["M9", 738.361, 21.220],
  ["M9", 738.361, 25.220],
  ["M9", 738.361, 29.220],
  ["M9", 738.361, 33.220],
  ["M9", 730.028, 21.220],
  ["M9", 730.028, 25.220],
  ["M9", 730.028, 29.220],
  ["M9", 730.028, 33.220],
  ["M9", 838.357, 21.220],
  ["M9", 838.357, 25.220],
  ["M9", 838.357, 29.220],
  ["M9", 838.357, 33.220],
  ["M9", 830.024, 21.220],
  ["M9", 830.024, 25.220],
  ["M9", 830.024, 29.220],
  ["M9", 830.024, 33.220],
  ["M9", 88.387, 71.220],
  ["M9", 88.387, 75.220],
  ["M9", 88.387, 79.220],
  ["M9", 88.387, 83.220],
  ["M9", 80.054, 71.220],
  ["M9", 80.054, 75.220],
  ["M9", 80.054, 79.220],
  ["M9", 80.054, 83.220],
  ["M9", 188.383, 71.220],
  ["M9", 188.383, 75.220],
  ["M9", 188.383, 79.220],
  ["M9", 188.383, 83.220],
  ["M9", 180.050, 71.220],
  ["M9", 180.050, 75.220],
  ["M9", 180.050, 79.220],
  ["M9", 180.050, 83.220],
  ["M9", 288.379, 71.220],
  ["M9", 288.379, 75.220],
  ["M9", 288.379, 79.220],
  ["M9", 288.379, 83.220],
  ["M9", 280.046, 71.220],
  ["M9", 280.046, 75.220],
  ["M9", 280.046, 79.220],
  ["M9", 280.046, 83.220],
  ["M9", 388.375, 71.220],
  ["M9", 388.375, 75.220],
  ["M9", 388.375, 79.220],
  ["M9", 388.375, 83.220],
  ["M9", 380.042, 71.220],
  ["M9", 380.042, 75.220],
  ["M9", 380.042, 79.220],
  ["M9", 380.042, 83.220],
  ["M9", 488.371, 71.220],
  ["M9", 488.371, 75.220],
  ["M9", 488.371, 79.220],
  ["M9", 488.371, 83.220],
  ["M9", 480.038, 71.220],
  ["M9", 480.038, 75.220],
  ["M9", 480.038, 79.220],
  ["M9", 480.038, 83.220],
  ["M9", 588.367, 71.220],
  ["M9", 588.367, 75.220],
  ["M9", 588.367, 79.220],
  ["M9", 588.367, 83.220],
  ["M9", 580.034, 71.220],
  ["M9", 580.034, 75.220],
  ["M9", 580.034, 79.220],
  ["M9", 580.034, 83.220],
  ["M9", 688.363, 71.220],
  ["M9", 688.363, 75.220],
  ["M9", 688.363, 79.220],
  ["M9", 688.363, 83.220],
  ["M9", 680.030, 71.220],
  ["M9", 680.030, 75.220],
  ["M9", 680.030, 79.220],
  ["M9", 680.030, 83.220],
  ["M9", 788.359, 71.220],
  ["M9", 788.359, 75.220],
  ["M9", 788.359, 79.220],
  ["M9", 788.359, 83.220],
  ["M9", 780.026, 71.220],
  ["M9", 780.026, 75.220],
  ["M9", 780.026, 79.220],
  ["M9", 780.026, 83.220],
  ["M9", 888.355, 71.220],
  ["M9", 888.355, 75.220],
  ["M9", 888.355, 79.220],
  ["M9", 888.355, 83.220],
  ["M9", 880.022, 71.220],
  ["M9", 880.022, 75.220],
  ["M9", 880.022, 79.220],
  ["M9", 880.022, 83.220],
  ["M9", 38.389, 121.220],
  ["M9", 38.389, 125.220],
  ["M9", 38.389, 129.220],
  ["M9", 38.389, 133.220],
  ["M9", 30.056, 121.220],
  ["M9", 30.056, 125.220],
  ["M9", 30.056, 129.220],
  ["M9", 30.056, 133.220],
  ["M9", 138.385, 121.220],
  ["M9", 138.385, 125.220],
  ["M9", 138.385, 129.220],
  ["M9", 138.385, 133.220],
  ["M9", 130.052, 121.220],
  ["M9", 130.052, 125.220],
  ["M9", 130.052, 129.220],
  ["M9", 130.052, 133.220],
  ["M9", 238.381, 121.220],
  ["M9", 238.381, 125.220],
  ["M9", 238.381, 129.220],
  ["M9", 238.381, 133.220],
  ["M9", 230.048, 121.220],
  ["M9", 230.048, 125.220],
  ["M9", 230.048, 129.220],
  ["M9", 230.048, 133.220],
  ["M9", 338.377, 121.220],
  ["M9", 338.377, 125.220],
  ["M9", 338.377, 129.220],
  ["M9", 338.377, 133.220],
  ["M9", 330.044, 121.220],
  ["M9", 330.044, 125.220],
  ["M9", 330.044, 129.220],
  ["M9", 330.044, 133.220],
  ["M9", 438.373, 121.220],
  ["M9", 438.373, 125.220],
  ["M9", 438.373, 129.220],
  ["M9", 438.373, 133.220],
  ["M9", 430.040, 121.220],
  ["M9", 430.040, 125.220],
  ["M9", 430.040, 129.220],
  ["M9", 430.040, 133.220],
  ["M9", 538.369, 121.220],
  ["M9", 538.369, 125.220],
  ["M9", 538.369, 129.220],
  ["M9", 538.369, 133.220],
  ["M9", 530.036, 121.220],
  ["M9", 530.036, 125.220],
  ["M9", 530.036, 129.220],
  ["M9", 530.036, 133.220],
  ["M9", 638.365, 121.220],
  ["M9", 638.365, 125.220],
  ["M9", 638.365, 129.220],
  ["M9", 638.365, 133.220],
  ["M9", 630.032, 121.220],
  ["M9", 630.032, 125.220],
  ["M9", 630.032, 129.220],
  ["M9", 630.032, 133.220],
  ["M9", 738.361, 121.220],
  ["M9", 738.361, 125.220],
  ["M9", 738.361, 129.220],
  ["M9", 738.361, 133.220],
  ["M9", 730.028, 121.220],
  ["M9", 730.028, 125.220],
  ["M9", 730.028, 129.220],
  ["M9", 730.028, 133.220],
  ["M9", 838.357, 121.220],
  ["M9", 838.357, 125.220],
  ["M9", 838.357, 129.220],
  ["M9", 838.357, 133.220],
  ["M9", 830.024, 121.220],
  ["M9", 830.024, 125.220],
  ["M9", 830.024, 129.220],
  ["M9", 830.024, 133.220],
]
sources.VSS = [
  ["M9", 84.214, 21.220],
  ["M9", 84.214, 25.220],
  ["M9", 84.214, 29.220],
  ["M9", 84.214, 33.220],
  ["M9", 75.881, 21.220],
  ["M9", 75.881, 25.220],
  ["M9", 75.881, 29.220],
  ["M9", 75.881, 33.220],
  ["M9", 184.210, 21.220],
  ["M9", 184.210, 25.220],
  ["M9", 184.210, 29.220],
  ["M9", 184.210, 33.220],
  ["M9", 175.877, 21.220],
  ["M9", 175.877, 25.220],
  ["M9", 175.877, 29.220],
  ["M9", 175.877, 33.220],
  ["M9", 284.206, 21.220],
  ["M9", 284.206, 25.220],
  ["M9", 284.206, 29.220],
  ["M9", 284.206, 33.220],
  ["M9", 275.873, 21.220],
  ["M9", 275.873, 25.220],
  ["M9", 275.873, 29.220],
  ["M9", 275.873, 33.220],
  ["M9", 384.202, 21.220],
  ["M9", 384.202, 25.220],
  ["M9", 384.202, 29.220],
  ["M9", 384.202, 33.220],
  ["M9", 375.869, 21.220],
  ["M9", 375.869, 25.220],
  ["M9", 375.869, 29.220],
  ["M9", 375.869, 33.220],
  ["M9", 484.198, 21.220],
  ["M9", 484.198, 25.220],
  ["M9", 484.198, 29.220],
  ["M9", 484.198, 33.220],
  ["M9", 475.865, 21.220],
  ["M9", 475.865, 25.220],
  ["M9", 475.865, 29.220],
  ["M9", 475.865, 33.220],
  ["M9", 584.194, 21.220],
  ["M9", 584.194, 25.220],
  ["M9", 584.194, 29.220],
  ["M9", 584.194, 33.220],
  ["M9", 575.861, 21.220],
  ["M9", 575.861, 25.220],
  ["M9", 575.861, 29.220],
  ["M9", 575.861, 33.220],
  ["M9", 684.190, 21.220],
  ["M9", 684.190, 25.220],
  ["M9", 684.190, 29.220],
  ["M9", 684.190, 33.220],
  ["M9", 675.857, 21.220],
  ["M9", 675.857, 25.220],
  ["M9", 675.857, 29.220],
  ["M9", 675.857, 33.220],
  ["M9", 784.186, 21.220],
  ["M9", 784.186, 25.220],
  ["M9", 784.186, 29.220],
  ["M9", 784.186, 33.220],
  ["M9", 775.853, 21.220],
  ["M9", 775.853, 25.220],
  ["M9", 775.853, 29.220],
  ["M9", 775.853, 33.220],
  ["M9", 884.182, 21.220],
  ["M9", 884.182, 25.220],
  ["M9", 884.182, 29.220],
  ["M9", 884.182, 33.220],
  ["M9", 875.849, 21.220],
  ["M9", 875.849, 25.220],
  ["M9", 875.849, 29.220],
  ["M9", 875.849, 33.220],
  ["M9", 34.216, 71.220],
  ["M9", 34.216, 75.220],
  ["M9", 34.216, 79.220],
  ["M9", 34.216, 83.220],
  ["M9", 25.883, 71.220],
  ["M9", 25.883, 75.220],
  ["M9", 25.883, 79.220],
  ["M9", 25.883, 83.220],
  ["M9", 134.212, 71.220],
  ["M9", 134.212, 75.220],
  ["M9", 134.212, 79.220],
  ["M9", 134.212, 83.220],
  ["M9", 125.879, 71.220],
  ["M9", 125.879, 75.220],
  ["M9", 125.879, 79.220],
  ["M9", 125.879, 83.220],
  ["M9", 234.208, 71.220],
  ["M9", 234.208, 75.220],
  ["M9", 234.208, 79.220],
  ["M9", 234.208, 83.220],
  ["M9", 225.875, 71.220],
  ["M9", 225.875, 75.220],
  ["M9", 225.875, 79.220],
  ["M9", 225.875, 83.220],
  ["M9", 334.204, 71.220],
  ["M9", 334.204, 75.220],
  ["M9", 334.204, 79.220],
  ["M9", 334.204, 83.220],
  ["M9", 325.871, 71.220],
  ["M9", 325.871, 75.220],
  ["M9", 325.871, 79.220],
  ["M9", 325.871, 83.220],
  ["M9", 434.200, 71.220],
  ["M9", 434.200, 75.220],
  ["M9", 434.200, 79.220],
  ["M9", 434.200, 83.220],
  ["M9", 425.867, 71.220],
  ["M9", 425.867, 75.220],
  ["M9", 425.867, 79.220],
  ["M9", 425.867, 83.220],
  ["M9", 534.196, 71.220],
  ["M9", 534.196, 75.220],
  ["M9", 534.196, 79.220],
  ["M9", 534.196, 83.220],
  ["M9", 525.863, 71.220],
  ["M9", 525.863, 75.220],
  ["M9", 525.863, 79.220],
  ["M9", 525.863, 83.220],
  ["M9", 634.192, 71.220],
  ["M9", 634.192, 75.220],
  ["M9", 634.192, 79.220],
  ["M9", 634.192, 83.220],
  ["M9", 625.859, 71.220],
  ["M9", 625.859, 75.220],
  ["M9", 625.859, 79.220],
  ["M9", 625.859, 83.220],
  ["M9", 734.188, 71.220],
  ["M9", 734.188, 75.220],
  ["M9", 734.188, 79.220],
  ["M9", 734.188, 83.220],
  ["M9", 725.855, 71.220],
  ["M9", 725.855, 75.220],
  ["M9", 725.855, 79.220],
  ["M9", 725.855, 83.220],
  ["M9", 834.184, 71.220],
  ["M9", 834.184, 75.220],
  ["M9", 834.184, 79.220],
  ["M9", 834.184, 83.220],
  ["M9", 825.851, 71.220],
  ["M9", 825.851, 75.220],
  ["M9", 825.851, 79.220],
  ["M9", 825.851, 83.220],
  ["M9", 84.214, 121.220],
  ["M9", 84.214, 125.220],
  ["M9", 84.214, 129.220],
  ["M9", 84.214, 133.220],
  ["M9", 75.881, 121.220],
  ["M9", 75.881, 125.220],
  ["M9", 75.881, 129.220],
  ["M9", 75.881, 133.220],
  ["M9", 184.210, 121.220],
  ["M9", 184.210, 125.220],
  ["M9", 184.210, 129.220],
  ["M9", 184.210, 133.220],
  ["M9", 175.877, 121.220],
  ["M9", 175.877, 125.220],
  ["M9", 175.877, 129.220],
  ["M9", 175.877, 133.220],
  ["M9", 284.206, 121.220],
  ["M9", 284.206, 125.220],
  ["M9", 284.206, 129.220],
  ["M9", 284.206, 133.220],
  ["M9", 275.873, 121.220],
  ["M9", 275.873, 125.220],
  ["M9", 275.873, 129.220],
  ["M9", 275.873, 133.220],
  ["M9", 384.202, 121.220],
  ["M9", 384.202, 125.220],
  ["M9", 384.202, 129.220],
  ["M9", 384.202, 133.220],
  ["M9", 375.869, 121.220],
  ["M9", 375.869, 125.220],
  ["M9", 375.869, 129.220],
  ["M9", 375.869, 133.220],
  ["M9", 484.198, 121.220],
  ["M9", 484.198, 125.220],
  ["M9", 484.198, 129.220],
  ["M9", 484.198, 133.220],
  ["M9", 475.865, 121.220],
  ["M9", 475.865, 125.220],
  ["M9", 475.865, 129.220],
  ["M9", 475.865, 133.220],
  ["M9", 584.194, 121.220],
  ["M9", 584.194, 125.220],
  ["M9", 584.194, 129.220],
  ["M9", 584.194, 133.220],
  ["M9", 575.861, 121.220],
  ["M9", 575.861, 125.220],
  ["M9", 575.861, 129.220],
  ["M9", 575.861, 133.220],
  ["M9", 684.190, 121.220],
  ["M9", 684.190, 125.220],
  ["M9", 684.190, 129.220],
  ["M9", 684.190, 133.220],
  ["M9", 675.857, 121.220],
  ["M9", 675.857, 125.220],
  ["M9", 675.857, 129.220],
  ["M9", 675.857, 133.220],
  ["M9", 784.186, 121.220],
  ["M9", 784.186, 125.220],
  ["M9", 784.186, 129.220],
  ["M9", 784.186, 133.220],
  ["M9", 775.853, 121.220],
  ["M9", 775.853, 125.220],
  ["M9", 775.853, 129.220],
  ["M9", 775.853, 133.220],
  ["M9", 884.182, 121.220],
  ["M9", 884.182, 125.220],
  ["M9", 884.182, 129.220],
  ["M9", 884.182, 133.220],
  ["M9", 875.849, 121.220],
  ["M9", 875.849, 125.220],
  ["M9", 875.849, 129.220],
  ["M9", 875.849, 133.220],
]
