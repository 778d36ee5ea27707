# Written by flow/sf_top/write_bumps.tcl from final.odb: 51 bumps at 50.0 um, 16.0 um pads
[power]
sources.VDD = [
  ["M9", 38.666, 21.220],
  ["M9", 38.666, 25.220],
  ["M9", 38.666, 29.220],
  ["M9", 38.666, 33.220],
  ["M9", 138.666, 21.220],
  ["M9", 138.666, 25.220],
  ["M9", 138.666, 29.220],
  ["M9", 138.666, 33.220],
  ["M9", 238.666, 21.220],
  ["M9", 238.666, 25.220],
  ["M9", 238.666, 29.220],
  ["M9", 238.666, 33.220],
  ["M9", 338.666, 21.220],
  ["M9", 338.666, 25.220],
  ["M9", 338.666, 29.220],
  ["M9", 338.666, 33.220],
  ["M9", 438.666, 21.220],
  ["M9", 438.666, 25.220],
  ["M9", 438.666, 29.220],
  ["M9", 438.666, 33.220],
  ["M9", 538.666, 21.220],
  ["M9", 538.666, 25.220],
  ["M9", 538.666, 29.220],
  ["M9", 538.666, 33.220],
  ["M9", 638.666, 21.220],
  ["M9", 638.666, 25.220],
  ["M9", 638.666, 29.220],
  ["M9", 638.666, 33.220],
  ["M9", 738.666, 21.220],
  ["M9", 738.666, 25.220],
  ["M9", 738.666, 29.220],
  ["M9", 738.666, 33.220],
  ["M9", 838.666, 21.220],
  ["M9", 838.666, 25.220],
  ["M9", 838.666, 29.220],
  ["M9", 838.666, 33.220],
  ["M9", 88.666, 71.220],
  ["M9", 88.666, 75.220],
  ["M9", 88.666, 79.220],
  ["M9", 88.666, 83.220],
  ["M9", 188.666, 71.220],
  ["M9", 188.666, 75.220],
  ["M9", 188.666, 79.220],
  ["M9", 188.666, 83.220],
  ["M9", 288.666, 71.220],
  ["M9", 288.666, 75.220],
  ["M9", 288.666, 79.220],
  ["M9", 288.666, 83.220],
  ["M9", 388.666, 71.220],
  ["M9", 388.666, 75.220],
  ["M9", 388.666, 79.220],
  ["M9", 388.666, 83.220],
  ["M9", 488.666, 71.220],
  ["M9", 488.666, 75.220],
  ["M9", 488.666, 79.220],
  ["M9", 488.666, 83.220],
  ["M9", 588.666, 71.220],
  ["M9", 588.666, 75.220],
  ["M9", 588.666, 79.220],
  ["M9", 588.666, 83.220],
  ["M9", 688.666, 71.220],
  ["M9", 688.666, 75.220],
  ["M9", 688.666, 79.220],
  ["M9", 688.666, 83.220],
  ["M9", 788.666, 71.220],
  ["M9", 788.666, 75.220],
  ["M9", 788.666, 79.220],
  ["M9", 788.666, 83.220],
  ["M9", 38.666, 121.220],
  ["M9", 38.666, 125.220],
  ["M9", 38.666, 129.220],
  ["M9", 38.666, 133.220],
  ["M9", 138.666, 121.220],
  ["M9", 138.666, 125.220],
  ["M9", 138.666, 129.220],
  ["M9", 138.666, 133.220],
  ["M9", 238.666, 121.220],
  ["M9", 238.666, 125.220],
  ["M9", 238.666, 129.220],
  ["M9", 238.666, 133.220],
  ["M9", 338.666, 121.220],
  ["M9", 338.666, 125.220],
  ["M9", 338.666, 129.220],
  ["M9", 338.666, 133.220],
  ["M9", 438.666, 121.220],
  ["M9", 438.666, 125.220],
  ["M9", 438.666, 129.220],
  ["M9", 438.666, 133.220],
  ["M9", 538.666, 121.220],
  ["M9", 538.666, 125.220],
  ["M9", 538.666, 129.220],
  ["M9", 538.666, 133.220],
  ["M9", 638.666, 121.220],
  ["M9", 638.666, 125.220],
  ["M9", 638.666, 129.220],
  ["M9", 638.666, 133.220],
  ["M9", 738.666, 121.220],
  ["M9", 738.666, 125.220],
  ["M9", 738.666, 129.220],
  ["M9", 738.666, 133.220],
  ["M9", 838.666, 121.220],
  ["M9", 838.666, 125.220],
  ["M9", 838.666, 129.220],
  ["M9", 838.666, 133.220],
]
sources.VSS = [
  ["M9", 94.666, 21.220],
  ["M9", 94.666, 25.220],
  ["M9", 94.666, 29.220],
  ["M9", 94.666, 33.220],
  ["M9", 194.666, 21.220],
  ["M9", 194.666, 25.220],
  ["M9", 194.666, 29.220],
  ["M9", 194.666, 33.220],
  ["M9", 294.666, 21.220],
  ["M9", 294.666, 25.220],
  ["M9", 294.666, 29.220],
  ["M9", 294.666, 33.220],
  ["M9", 394.666, 21.220],
  ["M9", 394.666, 25.220],
  ["M9", 394.666, 29.220],
  ["M9", 394.666, 33.220],
  ["M9", 494.666, 21.220],
  ["M9", 494.666, 25.220],
  ["M9", 494.666, 29.220],
  ["M9", 494.666, 33.220],
  ["M9", 594.666, 21.220],
  ["M9", 594.666, 25.220],
  ["M9", 594.666, 29.220],
  ["M9", 594.666, 33.220],
  ["M9", 694.666, 21.220],
  ["M9", 694.666, 25.220],
  ["M9", 694.666, 29.220],
  ["M9", 694.666, 33.220],
  ["M9", 794.666, 21.220],
  ["M9", 794.666, 25.220],
  ["M9", 794.666, 29.220],
  ["M9", 794.666, 33.220],
  ["M9", 44.666, 71.220],
  ["M9", 44.666, 75.220],
  ["M9", 44.666, 79.220],
  ["M9", 44.666, 83.220],
  ["M9", 144.666, 71.220],
  ["M9", 144.666, 75.220],
  ["M9", 144.666, 79.220],
  ["M9", 144.666, 83.220],
  ["M9", 244.666, 71.220],
  ["M9", 244.666, 75.220],
  ["M9", 244.666, 79.220],
  ["M9", 244.666, 83.220],
  ["M9", 344.666, 71.220],
  ["M9", 344.666, 75.220],
  ["M9", 344.666, 79.220],
  ["M9", 344.666, 83.220],
  ["M9", 444.666, 71.220],
  ["M9", 444.666, 75.220],
  ["M9", 444.666, 79.220],
  ["M9", 444.666, 83.220],
  ["M9", 544.666, 71.220],
  ["M9", 544.666, 75.220],
  ["M9", 544.666, 79.220],
  ["M9", 544.666, 83.220],
  ["M9", 644.666, 71.220],
  ["M9", 644.666, 75.220],
  ["M9", 644.666, 79.220],
  ["M9", 644.666, 83.220],
  ["M9", 744.666, 71.220],
  ["M9", 744.666, 75.220],
  ["M9", 744.666, 79.220],
  ["M9", 744.666, 83.220],
  ["M9", 844.666, 71.220],
  ["M9", 844.666, 75.220],
  ["M9", 844.666, 79.220],
  ["M9", 844.666, 83.220],
  ["M9", 94.666, 121.220],
  ["M9", 94.666, 125.220],
  ["M9", 94.666, 129.220],
  ["M9", 94.666, 133.220],
  ["M9", 194.666, 121.220],
  ["M9", 194.666, 125.220],
  ["M9", 194.666, 129.220],
  ["M9", 194.666, 133.220],
  ["M9", 294.666, 121.220],
  ["M9", 294.666, 125.220],
  ["M9", 294.666, 129.220],
  ["M9", 294.666, 133.220],
  ["M9", 394.666, 121.220],
  ["M9", 394.666, 125.220],
  ["M9", 394.666, 129.220],
  ["M9", 394.666, 133.220],
  ["M9", 494.666, 121.220],
  ["M9", 494.666, 125.220],
  ["M9", 494.666, 129.220],
  ["M9", 494.666, 133.220],
  ["M9", 594.666, 121.220],
  ["M9", 594.666, 125.220],
  ["M9", 594.666, 129.220],
  ["M9", 594.666, 133.220],
  ["M9", 694.666, 121.220],
  ["M9", 694.666, 125.220],
  ["M9", 694.666, 129.220],
  ["M9", 694.666, 133.220],
  ["M9", 794.666, 121.220],
  ["M9", 794.666, 125.220],
  ["M9", 794.666, 129.220],
  ["M9", 794.666, 133.220],
]
