# Pins and supply pins of release 1.4 (run R24, commit 1461794; release 1.5's LEF is equal to it), extracted by eco/lef_compare.py --extract (generated)
# obstructions: Metal1 1 rectangles 2434193.6 um2, Metal2 1 rectangles 2434193.6 um2, Metal3 1 rectangles 2434193.6 um2, Metal4 1 rectangles 2434193.6 um2, Metal5 1 rectangles 2434193.6 um2, TopMetal1 1 rectangles 2434193.6 um2
PIN VDD
  DIRECTION INOUT ;
  USE POWER ;
  PORT
  LAYER TopMetal1 ;
  RECT 1856.44 11.12 1860.44 1262.74 ;
  RECT 1796.44 11.12 1800.44 1262.74 ;
  RECT 1736.44 11.12 1740.44 1262.74 ;
  RECT 1676.44 11.12 1680.44 1262.74 ;
  RECT 1616.44 11.12 1620.44 1262.74 ;
  RECT 1556.44 11.12 1560.44 1262.74 ;
  RECT 1496.44 11.12 1500.44 1262.74 ;
  RECT 1436.44 11.12 1440.44 1262.74 ;
  RECT 1376.44 11.12 1380.44 1262.74 ;
  RECT 1316.44 11.12 1320.44 1262.74 ;
  RECT 1256.44 11.12 1260.44 1262.74 ;
  RECT 1196.44 11.12 1200.44 1262.74 ;
  RECT 1136.44 11.12 1140.44 1262.74 ;
  RECT 1076.44 11.12 1080.44 1262.74 ;
  RECT 1016.44 11.12 1020.44 1262.74 ;
  RECT 956.44 11.12 960.44 1262.74 ;
  RECT 896.44 11.12 900.44 1262.74 ;
  RECT 836.44 11.12 840.44 1262.74 ;
  RECT 776.44 11.12 780.44 1262.74 ;
  RECT 716.44 11.12 720.44 1262.74 ;
  RECT 656.44 11.12 660.44 1262.74 ;
  RECT 596.44 11.12 600.44 1262.74 ;
  RECT 536.44 11.12 540.44 1262.74 ;
  RECT 476.44 11.12 480.44 1262.74 ;
  RECT 416.44 11.12 420.44 1262.74 ;
  RECT 356.44 11.12 360.44 1262.74 ;
  RECT 296.44 11.12 300.44 1262.74 ;
  RECT 236.44 11.12 240.44 1263.15 ;
  RECT 176.44 11.12 180.44 1263.15 ;
  RECT 116.44 11.12 120.44 1263.15 ;
  RECT 56.44 11.12 60.44 1263.15 ;
  END
END VDD
PIN VSS
  DIRECTION INOUT ;
  USE GROUND ;
  PORT
  LAYER TopMetal1 ;
  RECT 1886.44 11.12 1890.44 1262.74 ;
  RECT 1826.44 11.12 1830.44 1262.74 ;
  RECT 1766.44 11.12 1770.44 1262.74 ;
  RECT 1706.44 11.12 1710.44 1262.74 ;
  RECT 1646.44 11.12 1650.44 1262.74 ;
  RECT 1586.44 11.12 1590.44 1262.74 ;
  RECT 1526.44 11.12 1530.44 1262.74 ;
  RECT 1466.44 11.12 1470.44 1262.74 ;
  RECT 1406.44 11.12 1410.44 1262.74 ;
  RECT 1346.44 11.12 1350.44 1262.74 ;
  RECT 1286.44 11.12 1290.44 1262.74 ;
  RECT 1226.44 11.12 1230.44 1262.74 ;
  RECT 1166.44 11.12 1170.44 1262.74 ;
  RECT 1106.44 11.12 1110.44 1262.74 ;
  RECT 1046.44 11.12 1050.44 1262.74 ;
  RECT 986.44 11.12 990.44 1262.74 ;
  RECT 926.44 11.12 930.44 1262.74 ;
  RECT 866.44 11.12 870.44 1262.74 ;
  RECT 806.44 11.12 810.44 1262.74 ;
  RECT 746.44 11.12 750.44 1262.74 ;
  RECT 686.44 11.12 690.44 1262.74 ;
  RECT 626.44 11.12 630.44 1262.74 ;
  RECT 566.44 11.12 570.44 1262.74 ;
  RECT 506.44 11.12 510.44 1262.74 ;
  RECT 446.44 11.12 450.44 1262.74 ;
  RECT 386.44 11.12 390.44 1262.74 ;
  RECT 326.44 11.12 330.44 1262.74 ;
  RECT 266.44 10.71 270.44 1262.74 ;
  RECT 206.44 10.71 210.44 1262.74 ;
  RECT 146.44 10.71 150.44 1262.74 ;
  RECT 86.44 10.71 90.44 1262.74 ;
  RECT 26.44 10.71 30.44 1262.74 ;
  END
END VSS
PIN apb_paddr[0]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 13.82 0 14.02 0.72 ;
  END
END apb_paddr[0]
PIN apb_paddr[10]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 266.3 0 266.5 0.72 ;
  END
END apb_paddr[10]
PIN apb_paddr[11]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 262.46 0 262.66 0.72 ;
  END
END apb_paddr[11]
PIN apb_paddr[1]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 14.78 0 14.98 0.72 ;
  END
END apb_paddr[1]
PIN apb_paddr[2]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 265.34 0 265.54 0.72 ;
  END
END apb_paddr[2]
PIN apb_paddr[3]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 263.42 0 263.62 0.72 ;
  END
END apb_paddr[3]
PIN apb_paddr[4]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 269.18 0 269.38 0.72 ;
  END
END apb_paddr[4]
PIN apb_paddr[5]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 264.38 0 264.58 0.72 ;
  END
END apb_paddr[5]
PIN apb_paddr[6]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 225.98 0 226.18 0.72 ;
  END
END apb_paddr[6]
PIN apb_paddr[7]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 226.94 0 227.14 0.72 ;
  END
END apb_paddr[7]
PIN apb_paddr[8]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 227.9 0 228.1 0.72 ;
  END
END apb_paddr[8]
PIN apb_paddr[9]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 225.02 0 225.22 0.72 ;
  END
END apb_paddr[9]
PIN apb_penable
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 231.74 0 231.94 0.72 ;
  END
END apb_penable
PIN apb_prdata[0]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 261.5 0 261.7 0.72 ;
  END
END apb_prdata[0]
PIN apb_prdata[10]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 247.1 0 247.3 0.72 ;
  END
END apb_prdata[10]
PIN apb_prdata[11]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 260.54 0 260.74 0.72 ;
  END
END apb_prdata[11]
PIN apb_prdata[12]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 271.1 0 271.3 0.72 ;
  END
END apb_prdata[12]
PIN apb_prdata[13]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 246.14 0 246.34 0.72 ;
  END
END apb_prdata[13]
PIN apb_prdata[14]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 270.14 0 270.34 0.72 ;
  END
END apb_prdata[14]
PIN apb_prdata[15]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 245.18 0 245.38 0.72 ;
  END
END apb_prdata[15]
PIN apb_prdata[16]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 244.22 0 244.42 0.72 ;
  END
END apb_prdata[16]
PIN apb_prdata[17]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 243.26 0 243.46 0.72 ;
  END
END apb_prdata[17]
PIN apb_prdata[18]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 259.58 0 259.78 0.72 ;
  END
END apb_prdata[18]
PIN apb_prdata[19]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 242.3 0 242.5 0.72 ;
  END
END apb_prdata[19]
PIN apb_prdata[1]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 241.34 0 241.54 0.72 ;
  END
END apb_prdata[1]
PIN apb_prdata[20]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 240.38 0 240.58 0.72 ;
  END
END apb_prdata[20]
PIN apb_prdata[21]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 239.42 0 239.62 0.72 ;
  END
END apb_prdata[21]
PIN apb_prdata[22]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 238.46 0 238.66 0.72 ;
  END
END apb_prdata[22]
PIN apb_prdata[23]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 258.62 0 258.82 0.72 ;
  END
END apb_prdata[23]
PIN apb_prdata[24]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 272.06 0 272.26 0.72 ;
  END
END apb_prdata[24]
PIN apb_prdata[25]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 268.22 0 268.42 0.72 ;
  END
END apb_prdata[25]
PIN apb_prdata[26]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 248.06 0 248.26 0.72 ;
  END
END apb_prdata[26]
PIN apb_prdata[27]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 237.5 0 237.7 0.72 ;
  END
END apb_prdata[27]
PIN apb_prdata[28]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 257.66 0 257.86 0.72 ;
  END
END apb_prdata[28]
PIN apb_prdata[29]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 273.02 0 273.22 0.72 ;
  END
END apb_prdata[29]
PIN apb_prdata[2]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 236.54 0 236.74 0.72 ;
  END
END apb_prdata[2]
PIN apb_prdata[30]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 256.7 0 256.9 0.72 ;
  END
END apb_prdata[30]
PIN apb_prdata[31]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 250.94 0 251.14 0.72 ;
  END
END apb_prdata[31]
PIN apb_prdata[3]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 267.26 0 267.46 0.72 ;
  END
END apb_prdata[3]
PIN apb_prdata[4]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 255.74 0 255.94 0.72 ;
  END
END apb_prdata[4]
PIN apb_prdata[5]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 254.78 0 254.98 0.72 ;
  END
END apb_prdata[5]
PIN apb_prdata[6]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 235.58 0 235.78 0.72 ;
  END
END apb_prdata[6]
PIN apb_prdata[7]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 249.02 0 249.22 0.72 ;
  END
END apb_prdata[7]
PIN apb_prdata[8]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 253.82 0 254.02 0.72 ;
  END
END apb_prdata[8]
PIN apb_prdata[9]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 252.86 0 253.06 0.72 ;
  END
END apb_prdata[9]
PIN apb_pready
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 230.78 0 230.98 0.72 ;
  END
END apb_pready
PIN apb_psel
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 233.66 0 233.86 0.72 ;
  END
END apb_psel
PIN apb_pslverr
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 251.9 0 252.1 0.72 ;
  END
END apb_pslverr
PIN apb_pwdata[0]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 277.82 0 278.02 0.72 ;
  END
END apb_pwdata[0]
PIN apb_pwdata[10]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 249.98 0 250.18 0.72 ;
  END
END apb_pwdata[10]
PIN apb_pwdata[11]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 234.62 0 234.82 0.72 ;
  END
END apb_pwdata[11]
PIN apb_pwdata[12]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 232.7 0 232.9 0.72 ;
  END
END apb_pwdata[12]
PIN apb_pwdata[13]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 274.94 0 275.14 0.72 ;
  END
END apb_pwdata[13]
PIN apb_pwdata[14]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 229.82 0 230.02 0.72 ;
  END
END apb_pwdata[14]
PIN apb_pwdata[15]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 228.86 0 229.06 0.72 ;
  END
END apb_pwdata[15]
PIN apb_pwdata[16]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 224.06 0 224.26 0.72 ;
  END
END apb_pwdata[16]
PIN apb_pwdata[17]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 223.1 0 223.3 0.72 ;
  END
END apb_pwdata[17]
PIN apb_pwdata[18]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 222.14 0 222.34 0.72 ;
  END
END apb_pwdata[18]
PIN apb_pwdata[19]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 221.18 0 221.38 0.72 ;
  END
END apb_pwdata[19]
PIN apb_pwdata[1]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 282.62 0 282.82 0.72 ;
  END
END apb_pwdata[1]
PIN apb_pwdata[20]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 220.22 0 220.42 0.72 ;
  END
END apb_pwdata[20]
PIN apb_pwdata[21]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 219.26 0 219.46 0.72 ;
  END
END apb_pwdata[21]
PIN apb_pwdata[22]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 275.9 0 276.1 0.72 ;
  END
END apb_pwdata[22]
PIN apb_pwdata[23]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 218.3 0 218.5 0.72 ;
  END
END apb_pwdata[23]
PIN apb_pwdata[24]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 281.66 0 281.86 0.72 ;
  END
END apb_pwdata[24]
PIN apb_pwdata[25]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 273.98 0 274.18 0.72 ;
  END
END apb_pwdata[25]
PIN apb_pwdata[26]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 217.34 0 217.54 0.72 ;
  END
END apb_pwdata[26]
PIN apb_pwdata[27]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 216.38 0 216.58 0.72 ;
  END
END apb_pwdata[27]
PIN apb_pwdata[28]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 215.42 0 215.62 0.72 ;
  END
END apb_pwdata[28]
PIN apb_pwdata[29]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 280.7 0 280.9 0.72 ;
  END
END apb_pwdata[29]
PIN apb_pwdata[2]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 214.46 0 214.66 0.72 ;
  END
END apb_pwdata[2]
PIN apb_pwdata[30]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 213.5 0 213.7 0.72 ;
  END
END apb_pwdata[30]
PIN apb_pwdata[31]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 278.78 0 278.98 0.72 ;
  END
END apb_pwdata[31]
PIN apb_pwdata[3]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 212.54 0 212.74 0.72 ;
  END
END apb_pwdata[3]
PIN apb_pwdata[4]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 279.74 0 279.94 0.72 ;
  END
END apb_pwdata[4]
PIN apb_pwdata[5]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 276.86 0 277.06 0.72 ;
  END
END apb_pwdata[5]
PIN apb_pwdata[6]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 211.58 0 211.78 0.72 ;
  END
END apb_pwdata[6]
PIN apb_pwdata[7]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 210.62 0 210.82 0.72 ;
  END
END apb_pwdata[7]
PIN apb_pwdata[8]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 209.66 0 209.86 0.72 ;
  END
END apb_pwdata[8]
PIN apb_pwdata[9]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 208.7 0 208.9 0.72 ;
  END
END apb_pwdata[9]
PIN apb_pwrite
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 207.74 0 207.94 0.72 ;
  END
END apb_pwrite
PIN clk
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 168.38 0 168.58 0.72 ;
  END
END clk
PIN line_sync
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 206.78 0 206.98 0.72 ;
  END
END line_sync
PIN m_axis_tdata[0]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 334.22 1910.88 334.42 ;
  END
END m_axis_tdata[0]
PIN m_axis_tdata[10]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 293.9 1910.88 294.1 ;
  END
END m_axis_tdata[10]
PIN m_axis_tdata[11]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 311.54 1910.88 311.74 ;
  END
END m_axis_tdata[11]
PIN m_axis_tdata[12]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 297.68 1910.88 297.88 ;
  END
END m_axis_tdata[12]
PIN m_axis_tdata[13]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 327.92 1910.88 328.12 ;
  END
END m_axis_tdata[13]
PIN m_axis_tdata[14]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 295.16 1910.88 295.36 ;
  END
END m_axis_tdata[14]
PIN m_axis_tdata[15]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 305.24 1910.88 305.44 ;
  END
END m_axis_tdata[15]
PIN m_axis_tdata[16]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 345.56 1910.88 345.76 ;
  END
END m_axis_tdata[16]
PIN m_axis_tdata[17]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 382.1 1910.88 382.3 ;
  END
END m_axis_tdata[17]
PIN m_axis_tdata[18]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 385.88 1910.88 386.08 ;
  END
END m_axis_tdata[18]
PIN m_axis_tdata[19]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 365.72 1910.88 365.92 ;
  END
END m_axis_tdata[19]
PIN m_axis_tdata[1]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 292.64 1910.88 292.84 ;
  END
END m_axis_tdata[1]
PIN m_axis_tdata[20]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 363.2 1910.88 363.4 ;
  END
END m_axis_tdata[20]
PIN m_axis_tdata[21]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 359.42 1910.88 359.62 ;
  END
END m_axis_tdata[21]
PIN m_axis_tdata[22]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 366.98 1910.88 367.18 ;
  END
END m_axis_tdata[22]
PIN m_axis_tdata[23]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 388.4 1910.88 388.6 ;
  END
END m_axis_tdata[23]
PIN m_axis_tdata[24]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 355.64 1910.88 355.84 ;
  END
END m_axis_tdata[24]
PIN m_axis_tdata[25]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 377.06 1910.88 377.26 ;
  END
END m_axis_tdata[25]
PIN m_axis_tdata[26]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 380.84 1910.88 381.04 ;
  END
END m_axis_tdata[26]
PIN m_axis_tdata[27]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 389.66 1910.88 389.86 ;
  END
END m_axis_tdata[27]
PIN m_axis_tdata[28]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 387.14 1910.88 387.34 ;
  END
END m_axis_tdata[28]
PIN m_axis_tdata[29]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 372.02 1910.88 372.22 ;
  END
END m_axis_tdata[29]
PIN m_axis_tdata[2]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 302.72 1910.88 302.92 ;
  END
END m_axis_tdata[2]
PIN m_axis_tdata[30]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 374.54 1910.88 374.74 ;
  END
END m_axis_tdata[30]
PIN m_axis_tdata[31]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 338 1910.88 338.2 ;
  END
END m_axis_tdata[31]
PIN m_axis_tdata[3]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 298.94 1910.88 299.14 ;
  END
END m_axis_tdata[3]
PIN m_axis_tdata[4]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 322.88 1910.88 323.08 ;
  END
END m_axis_tdata[4]
PIN m_axis_tdata[5]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 315.32 1910.88 315.52 ;
  END
END m_axis_tdata[5]
PIN m_axis_tdata[6]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 314.06 1910.88 314.26 ;
  END
END m_axis_tdata[6]
PIN m_axis_tdata[7]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 319.1 1910.88 319.3 ;
  END
END m_axis_tdata[7]
PIN m_axis_tdata[8]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 306.5 1910.88 306.7 ;
  END
END m_axis_tdata[8]
PIN m_axis_tdata[9]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 303.98 1910.88 304.18 ;
  END
END m_axis_tdata[9]
PIN m_axis_tlast
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 277.52 1910.88 277.72 ;
  END
END m_axis_tlast
PIN m_axis_tready
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 286.34 1910.88 286.54 ;
  END
END m_axis_tready
PIN m_axis_tvalid
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 1910.16 285.08 1910.88 285.28 ;
  END
END m_axis_tvalid
PIN pclk
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 205.82 0 206.02 0.72 ;
  END
END pclk
PIN presetn
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 204.86 0 205.06 0.72 ;
  END
END presetn
PIN rst_n
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 203.9 0 204.1 0.72 ;
  END
END rst_n
PIN s_axis_tdata[0]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 505.58 0.72 505.78 ;
  END
END s_axis_tdata[0]
PIN s_axis_tdata[10]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 509.36 0.72 509.56 ;
  END
END s_axis_tdata[10]
PIN s_axis_tdata[11]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 514.4 0.72 514.6 ;
  END
END s_axis_tdata[11]
PIN s_axis_tdata[12]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 510.62 0.72 510.82 ;
  END
END s_axis_tdata[12]
PIN s_axis_tdata[13]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 498.02 0.72 498.22 ;
  END
END s_axis_tdata[13]
PIN s_axis_tdata[14]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 496.76 0.72 496.96 ;
  END
END s_axis_tdata[14]
PIN s_axis_tdata[15]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 495.5 0.72 495.7 ;
  END
END s_axis_tdata[15]
PIN s_axis_tdata[16]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 500.54 0.72 500.74 ;
  END
END s_axis_tdata[16]
PIN s_axis_tdata[17]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 494.24 0.72 494.44 ;
  END
END s_axis_tdata[17]
PIN s_axis_tdata[18]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 490.46 0.72 490.66 ;
  END
END s_axis_tdata[18]
PIN s_axis_tdata[19]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 506.84 0.72 507.04 ;
  END
END s_axis_tdata[19]
PIN s_axis_tdata[1]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 492.98 0.72 493.18 ;
  END
END s_axis_tdata[1]
PIN s_axis_tdata[20]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 511.88 0.72 512.08 ;
  END
END s_axis_tdata[20]
PIN s_axis_tdata[21]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 491.72 0.72 491.92 ;
  END
END s_axis_tdata[21]
PIN s_axis_tdata[22]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 515.66 0.72 515.86 ;
  END
END s_axis_tdata[22]
PIN s_axis_tdata[23]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 516.92 0.72 517.12 ;
  END
END s_axis_tdata[23]
PIN s_axis_tdata[24]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 513.14 0.72 513.34 ;
  END
END s_axis_tdata[24]
PIN s_axis_tdata[25]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 501.8 0.72 502 ;
  END
END s_axis_tdata[25]
PIN s_axis_tdata[26]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 518.18 0.72 518.38 ;
  END
END s_axis_tdata[26]
PIN s_axis_tdata[27]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 503.06 0.72 503.26 ;
  END
END s_axis_tdata[27]
PIN s_axis_tdata[28]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 519.44 0.72 519.64 ;
  END
END s_axis_tdata[28]
PIN s_axis_tdata[29]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 520.7 0.72 520.9 ;
  END
END s_axis_tdata[29]
PIN s_axis_tdata[2]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 486.68 0.72 486.88 ;
  END
END s_axis_tdata[2]
PIN s_axis_tdata[30]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 504.32 0.72 504.52 ;
  END
END s_axis_tdata[30]
PIN s_axis_tdata[31]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 485.42 0.72 485.62 ;
  END
END s_axis_tdata[31]
PIN s_axis_tdata[32]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 440.06 0.72 440.26 ;
  END
END s_axis_tdata[32]
PIN s_axis_tdata[33]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 456.44 0.72 456.64 ;
  END
END s_axis_tdata[33]
PIN s_axis_tdata[34]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 465.26 0.72 465.46 ;
  END
END s_axis_tdata[34]
PIN s_axis_tdata[35]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 469.04 0.72 469.24 ;
  END
END s_axis_tdata[35]
PIN s_axis_tdata[36]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 479.12 0.72 479.32 ;
  END
END s_axis_tdata[36]
PIN s_axis_tdata[37]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 480.38 0.72 480.58 ;
  END
END s_axis_tdata[37]
PIN s_axis_tdata[38]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 476.6 0.72 476.8 ;
  END
END s_axis_tdata[38]
PIN s_axis_tdata[39]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 437.54 0.72 437.74 ;
  END
END s_axis_tdata[39]
PIN s_axis_tdata[3]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 499.28 0.72 499.48 ;
  END
END s_axis_tdata[3]
PIN s_axis_tdata[40]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 441.32 0.72 441.52 ;
  END
END s_axis_tdata[40]
PIN s_axis_tdata[41]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 452.66 0.72 452.86 ;
  END
END s_axis_tdata[41]
PIN s_axis_tdata[42]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 435.02 0.72 435.22 ;
  END
END s_axis_tdata[42]
PIN s_axis_tdata[43]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 446.36 0.72 446.56 ;
  END
END s_axis_tdata[43]
PIN s_axis_tdata[44]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 436.28 0.72 436.48 ;
  END
END s_axis_tdata[44]
PIN s_axis_tdata[45]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 429.98 0.72 430.18 ;
  END
END s_axis_tdata[45]
PIN s_axis_tdata[46]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 431.24 0.72 431.44 ;
  END
END s_axis_tdata[46]
PIN s_axis_tdata[47]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 432.5 0.72 432.7 ;
  END
END s_axis_tdata[47]
PIN s_axis_tdata[48]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 443.84 0.72 444.04 ;
  END
END s_axis_tdata[48]
PIN s_axis_tdata[49]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 448.88 0.72 449.08 ;
  END
END s_axis_tdata[49]
PIN s_axis_tdata[4]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 521.96 0.72 522.16 ;
  END
END s_axis_tdata[4]
PIN s_axis_tdata[50]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 467.78 0.72 467.98 ;
  END
END s_axis_tdata[50]
PIN s_axis_tdata[51]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 470.3 0.72 470.5 ;
  END
END s_axis_tdata[51]
PIN s_axis_tdata[52]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 438.8 0.72 439 ;
  END
END s_axis_tdata[52]
PIN s_axis_tdata[53]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 442.58 0.72 442.78 ;
  END
END s_axis_tdata[53]
PIN s_axis_tdata[54]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 474.08 0.72 474.28 ;
  END
END s_axis_tdata[54]
PIN s_axis_tdata[55]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 445.1 0.72 445.3 ;
  END
END s_axis_tdata[55]
PIN s_axis_tdata[56]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 461.48 0.72 461.68 ;
  END
END s_axis_tdata[56]
PIN s_axis_tdata[57]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 457.7 0.72 457.9 ;
  END
END s_axis_tdata[57]
PIN s_axis_tdata[58]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 447.62 0.72 447.82 ;
  END
END s_axis_tdata[58]
PIN s_axis_tdata[59]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 450.14 0.72 450.34 ;
  END
END s_axis_tdata[59]
PIN s_axis_tdata[5]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 508.1 0.72 508.3 ;
  END
END s_axis_tdata[5]
PIN s_axis_tdata[60]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 433.76 0.72 433.96 ;
  END
END s_axis_tdata[60]
PIN s_axis_tdata[61]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 451.4 0.72 451.6 ;
  END
END s_axis_tdata[61]
PIN s_axis_tdata[62]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 453.92 0.72 454.12 ;
  END
END s_axis_tdata[62]
PIN s_axis_tdata[63]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 455.18 0.72 455.38 ;
  END
END s_axis_tdata[63]
PIN s_axis_tdata[6]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 523.22 0.72 523.42 ;
  END
END s_axis_tdata[6]
PIN s_axis_tdata[7]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 489.2 0.72 489.4 ;
  END
END s_axis_tdata[7]
PIN s_axis_tdata[8]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 487.94 0.72 488.14 ;
  END
END s_axis_tdata[8]
PIN s_axis_tdata[9]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 524.48 0.72 524.68 ;
  END
END s_axis_tdata[9]
PIN s_axis_tlast
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 424.94 0.72 425.14 ;
  END
END s_axis_tlast
PIN s_axis_tready
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 426.2 0.72 426.4 ;
  END
END s_axis_tready
PIN s_axis_tuser
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 427.46 0.72 427.66 ;
  END
END s_axis_tuser
PIN s_axis_tvalid
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal3 ;
  RECT 0 428.72 0.72 428.92 ;
  END
END s_axis_tvalid
PIN scan_en
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 202.94 0 203.14 0.72 ;
  END
END scan_en
PIN scan_in[0]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 15.74 0 15.94 0.72 ;
  END
END scan_in[0]
PIN scan_in[1]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 16.7 0 16.9 0.72 ;
  END
END scan_in[1]
PIN scan_in[2]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 17.66 0 17.86 0.72 ;
  END
END scan_in[2]
PIN scan_in[3]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 18.62 0 18.82 0.72 ;
  END
END scan_in[3]
PIN scan_in[4]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 19.58 0 19.78 0.72 ;
  END
END scan_in[4]
PIN scan_in[5]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 20.54 0 20.74 0.72 ;
  END
END scan_in[5]
PIN scan_in[6]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 21.5 0 21.7 0.72 ;
  END
END scan_in[6]
PIN scan_in[7]
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 22.46 0 22.66 0.72 ;
  END
END scan_in[7]
PIN scan_out[0]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 201.98 0 202.18 0.72 ;
  END
END scan_out[0]
PIN scan_out[1]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 201.02 0 201.22 0.72 ;
  END
END scan_out[1]
PIN scan_out[2]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 200.06 0 200.26 0.72 ;
  END
END scan_out[2]
PIN scan_out[3]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 199.1 0 199.3 0.72 ;
  END
END scan_out[3]
PIN scan_out[4]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 198.14 0 198.34 0.72 ;
  END
END scan_out[4]
PIN scan_out[5]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 197.18 0 197.38 0.72 ;
  END
END scan_out[5]
PIN scan_out[6]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 196.22 0 196.42 0.72 ;
  END
END scan_out[6]
PIN scan_out[7]
  DIRECTION OUTPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 195.26 0 195.46 0.72 ;
  END
END scan_out[7]
PIN test_mode
  DIRECTION INPUT ;
  USE SIGNAL ;
  PORT
  LAYER Metal2 ;
  RECT 194.3 0 194.5 0.72 ;
  END
END test_mode
