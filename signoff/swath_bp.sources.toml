# swath_bp supply feed points, written by scripts/power_sources.py from swath_bp.def
# One point on each met5 strap end at the west or east edge of the outline: layer, x, y (um)

[power.sources]
VDD = [
  # west edge, 41 straps
  ["met5", 0.0, 32.64],
  ["met5", 0.0, 59.84],
  ["met5", 0.0, 87.04],
  ["met5", 0.0, 114.24],
  ["met5", 0.0, 141.44],
  ["met5", 0.0, 168.64],
  ["met5", 0.0, 195.84],
  ["met5", 0.0, 223.04],
  ["met5", 0.0, 250.24],
  ["met5", 0.0, 277.44],
  ["met5", 0.0, 304.64],
  ["met5", 0.0, 331.84],
  ["met5", 0.0, 359.04],
  ["met5", 0.0, 386.24],
  ["met5", 0.0, 413.44],
  ["met5", 0.0, 440.64],
  ["met5", 0.0, 467.84],
  ["met5", 0.0, 495.04],
  ["met5", 0.0, 522.24],
  ["met5", 0.0, 549.44],
  ["met5", 0.0, 576.64],
  ["met5", 0.0, 603.84],
  ["met5", 0.0, 631.04],
  ["met5", 0.0, 658.24],
  ["met5", 0.0, 685.44],
  ["met5", 0.0, 712.64],
  ["met5", 0.0, 739.84],
  ["met5", 0.0, 767.04],
  ["met5", 0.0, 794.24],
  ["met5", 0.0, 821.44],
  ["met5", 0.0, 848.64],
  ["met5", 0.0, 875.84],
  ["met5", 0.0, 903.04],
  ["met5", 0.0, 930.24],
  ["met5", 0.0, 957.44],
  ["met5", 0.0, 984.64],
  ["met5", 0.0, 1011.84],
  ["met5", 0.0, 1039.04],
  ["met5", 0.0, 1066.24],
  ["met5", 0.0, 1093.44],
  ["met5", 0.0, 1120.64],
  # east edge, 82 straps
  ["met5", 3770.16, 32.64],
  ["met5", 3770.16, 59.84],
  ["met5", 3770.16, 87.04],
  ["met5", 3770.16, 114.24],
  ["met5", 3770.16, 141.44],
  ["met5", 3770.16, 168.64],
  ["met5", 3770.16, 195.84],
  ["met5", 3770.16, 223.04],
  ["met5", 3770.16, 250.24],
  ["met5", 3770.16, 277.44],
  ["met5", 3770.16, 304.64],
  ["met5", 3770.16, 331.84],
  ["met5", 3770.16, 359.04],
  ["met5", 3770.16, 386.24],
  ["met5", 3770.16, 413.44],
  ["met5", 3770.16, 440.64],
  ["met5", 3770.16, 467.84],
  ["met5", 3770.16, 495.04],
  ["met5", 3770.16, 522.24],
  ["met5", 3770.16, 549.44],
  ["met5", 3770.16, 576.64],
  ["met5", 3770.16, 603.84],
  ["met5", 3770.16, 631.04],
  ["met5", 3770.16, 658.24],
  ["met5", 3770.16, 685.44],
  ["met5", 3770.16, 712.64],
  ["met5", 3770.16, 739.84],
  ["met5", 3770.16, 767.04],
  ["met5", 3770.16, 794.24],
  ["met5", 3770.16, 821.44],
  ["met5", 3770.16, 848.64],
  ["met5", 3770.16, 875.84],
  ["met5", 3770.16, 903.04],
  ["met5", 3770.16, 930.24],
  ["met5", 3770.16, 957.44],
  ["met5", 3770.16, 984.64],
  ["met5", 3770.16, 1011.84],
  ["met5", 3770.16, 1039.04],
  ["met5", 3770.16, 1066.24],
  ["met5", 3770.16, 1093.44],
  ["met5", 3770.16, 1120.64],
  ["met5", 3770.16, 1147.84],
  ["met5", 3770.16, 1175.04],
  ["met5", 3770.16, 1202.24],
  ["met5", 3770.16, 1229.44],
  ["met5", 3770.16, 1256.64],
  ["met5", 3770.16, 1283.84],
  ["met5", 3770.16, 1311.04],
  ["met5", 3770.16, 1338.24],
  ["met5", 3770.16, 1365.44],
  ["met5", 3770.16, 1392.64],
  ["met5", 3770.16, 1419.84],
  ["met5", 3770.16, 1447.04],
  ["met5", 3770.16, 1474.24],
  ["met5", 3770.16, 1501.44],
  ["met5", 3770.16, 1528.64],
  ["met5", 3770.16, 1555.84],
  ["met5", 3770.16, 1583.04],
  ["met5", 3770.16, 1610.24],
  ["met5", 3770.16, 1637.44],
  ["met5", 3770.16, 1664.64],
  ["met5", 3770.16, 1691.84],
  ["met5", 3770.16, 1719.04],
  ["met5", 3770.16, 1746.24],
  ["met5", 3770.16, 1773.44],
  ["met5", 3770.16, 1800.64],
  ["met5", 3770.16, 1827.84],
  ["met5", 3770.16, 1855.04],
  ["met5", 3770.16, 1882.24],
  ["met5", 3770.16, 1909.44],
  ["met5", 3770.16, 1936.64],
  ["met5", 3770.16, 1963.84],
  ["met5", 3770.16, 1991.04],
  ["met5", 3770.16, 2018.24],
  ["met5", 3770.16, 2045.44],
  ["met5", 3770.16, 2072.64],
  ["met5", 3770.16, 2099.84],
  ["met5", 3770.16, 2127.04],
  ["met5", 3770.16, 2154.24],
  ["met5", 3770.16, 2181.44],
  ["met5", 3770.16, 2208.64],
  ["met5", 3770.16, 2235.84],
]
VSS = [
  # west edge, 41 straps
  ["met5", 0.0, 19.04],
  ["met5", 0.0, 46.24],
  ["met5", 0.0, 73.44],
  ["met5", 0.0, 100.64],
  ["met5", 0.0, 127.84],
  ["met5", 0.0, 155.04],
  ["met5", 0.0, 182.24],
  ["met5", 0.0, 209.44],
  ["met5", 0.0, 236.64],
  ["met5", 0.0, 263.84],
  ["met5", 0.0, 291.04],
  ["met5", 0.0, 318.24],
  ["met5", 0.0, 345.44],
  ["met5", 0.0, 372.64],
  ["met5", 0.0, 399.84],
  ["met5", 0.0, 427.04],
  ["met5", 0.0, 454.24],
  ["met5", 0.0, 481.44],
  ["met5", 0.0, 508.64],
  ["met5", 0.0, 535.84],
  ["met5", 0.0, 563.04],
  ["met5", 0.0, 590.24],
  ["met5", 0.0, 617.44],
  ["met5", 0.0, 644.64],
  ["met5", 0.0, 671.84],
  ["met5", 0.0, 699.04],
  ["met5", 0.0, 726.24],
  ["met5", 0.0, 753.44],
  ["met5", 0.0, 780.64],
  ["met5", 0.0, 807.84],
  ["met5", 0.0, 835.04],
  ["met5", 0.0, 862.24],
  ["met5", 0.0, 889.44],
  ["met5", 0.0, 916.64],
  ["met5", 0.0, 943.84],
  ["met5", 0.0, 971.04],
  ["met5", 0.0, 998.24],
  ["met5", 0.0, 1025.44],
  ["met5", 0.0, 1052.64],
  ["met5", 0.0, 1079.84],
  ["met5", 0.0, 1107.04],
  # east edge, 83 straps
  ["met5", 3770.16, 19.04],
  ["met5", 3770.16, 46.24],
  ["met5", 3770.16, 73.44],
  ["met5", 3770.16, 100.64],
  ["met5", 3770.16, 127.84],
  ["met5", 3770.16, 155.04],
  ["met5", 3770.16, 182.24],
  ["met5", 3770.16, 209.44],
  ["met5", 3770.16, 236.64],
  ["met5", 3770.16, 263.84],
  ["met5", 3770.16, 291.04],
  ["met5", 3770.16, 318.24],
  ["met5", 3770.16, 345.44],
  ["met5", 3770.16, 372.64],
  ["met5", 3770.16, 399.84],
  ["met5", 3770.16, 427.04],
  ["met5", 3770.16, 454.24],
  ["met5", 3770.16, 481.44],
  ["met5", 3770.16, 508.64],
  ["met5", 3770.16, 535.84],
  ["met5", 3770.16, 563.04],
  ["met5", 3770.16, 590.24],
  ["met5", 3770.16, 617.44],
  ["met5", 3770.16, 644.64],
  ["met5", 3770.16, 671.84],
  ["met5", 3770.16, 699.04],
  ["met5", 3770.16, 726.24],
  ["met5", 3770.16, 753.44],
  ["met5", 3770.16, 780.64],
  ["met5", 3770.16, 807.84],
  ["met5", 3770.16, 835.04],
  ["met5", 3770.16, 862.24],
  ["met5", 3770.16, 889.44],
  ["met5", 3770.16, 916.64],
  ["met5", 3770.16, 943.84],
  ["met5", 3770.16, 971.04],
  ["met5", 3770.16, 998.24],
  ["met5", 3770.16, 1025.44],
  ["met5", 3770.16, 1052.64],
  ["met5", 3770.16, 1079.84],
  ["met5", 3770.16, 1107.04],
  ["met5", 3770.16, 1134.24],
  ["met5", 3770.16, 1161.44],
  ["met5", 3770.16, 1188.64],
  ["met5", 3770.16, 1215.84],
  ["met5", 3770.16, 1243.04],
  ["met5", 3770.16, 1270.24],
  ["met5", 3770.16, 1297.44],
  ["met5", 3770.16, 1324.64],
  ["met5", 3770.16, 1351.84],
  ["met5", 3770.16, 1379.04],
  ["met5", 3770.16, 1406.24],
  ["met5", 3770.16, 1433.44],
  ["met5", 3770.16, 1460.64],
  ["met5", 3770.16, 1487.84],
  ["met5", 3770.16, 1515.04],
  ["met5", 3770.16, 1542.24],
  ["met5", 3770.16, 1569.44],
  ["met5", 3770.16, 1596.64],
  ["met5", 3770.16, 1623.84],
  ["met5", 3770.16, 1651.04],
  ["met5", 3770.16, 1678.24],
  ["met5", 3770.16, 1705.44],
  ["met5", 3770.16, 1732.64],
  ["met5", 3770.16, 1759.84],
  ["met5", 3770.16, 1787.04],
  ["met5", 3770.16, 1814.24],
  ["met5", 3770.16, 1841.44],
  ["met5", 3770.16, 1868.64],
  ["met5", 3770.16, 1895.84],
  ["met5", 3770.16, 1923.04],
  ["met5", 3770.16, 1950.24],
  ["met5", 3770.16, 1977.44],
  ["met5", 3770.16, 2004.64],
  ["met5", 3770.16, 2031.84],
  ["met5", 3770.16, 2059.04],
  ["met5", 3770.16, 2086.24],
  ["met5", 3770.16, 2113.44],
  ["met5", 3770.16, 2140.64],
  ["met5", 3770.16, 2167.84],
  ["met5", 3770.16, 2195.04],
  ["met5", 3770.16, 2222.24],
  ["met5", 3770.16, 2249.44],
]
