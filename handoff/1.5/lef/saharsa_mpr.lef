VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO saharsa_mpr
  FOREIGN saharsa_mpr 0 0 ;
  CLASS BLOCK ;
  SIZE 277.452 BY 110.97 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.24 110.886 138.264 110.97 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 110.886 139.128 110.97 ;
    END
  END core_rst_n
  PIN dsp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  277.368 3.12 277.452 3.144 ;
    END
  END dsp_clk
  PIN dsp_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  277.368 3.984 277.452 4.008 ;
    END
  END dsp_rst_n
  PIN hist_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.664 0 227.688 0.084 ;
    END
  END hist_data[0]
  PIN hist_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.424 0 233.448 0.084 ;
    END
  END hist_data[10]
  PIN hist_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234 0 234.024 0.084 ;
    END
  END hist_data[11]
  PIN hist_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  234.576 0 234.6 0.084 ;
    END
  END hist_data[12]
  PIN hist_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.152 0 235.176 0.084 ;
    END
  END hist_data[13]
  PIN hist_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  235.728 0 235.752 0.084 ;
    END
  END hist_data[14]
  PIN hist_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.304 0 236.328 0.084 ;
    END
  END hist_data[15]
  PIN hist_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  236.88 0 236.904 0.084 ;
    END
  END hist_data[16]
  PIN hist_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  237.456 0 237.48 0.084 ;
    END
  END hist_data[17]
  PIN hist_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.032 0 238.056 0.084 ;
    END
  END hist_data[18]
  PIN hist_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  238.608 0 238.632 0.084 ;
    END
  END hist_data[19]
  PIN hist_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.24 0 228.264 0.084 ;
    END
  END hist_data[1]
  PIN hist_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.184 0 239.208 0.084 ;
    END
  END hist_data[20]
  PIN hist_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  239.76 0 239.784 0.084 ;
    END
  END hist_data[21]
  PIN hist_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.336 0 240.36 0.084 ;
    END
  END hist_data[22]
  PIN hist_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  240.912 0 240.936 0.084 ;
    END
  END hist_data[23]
  PIN hist_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  241.488 0 241.512 0.084 ;
    END
  END hist_data[24]
  PIN hist_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.064 0 242.088 0.084 ;
    END
  END hist_data[25]
  PIN hist_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  242.64 0 242.664 0.084 ;
    END
  END hist_data[26]
  PIN hist_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.216 0 243.24 0.084 ;
    END
  END hist_data[27]
  PIN hist_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  243.792 0 243.816 0.084 ;
    END
  END hist_data[28]
  PIN hist_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.368 0 244.392 0.084 ;
    END
  END hist_data[29]
  PIN hist_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  228.816 0 228.84 0.084 ;
    END
  END hist_data[2]
  PIN hist_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  244.944 0 244.968 0.084 ;
    END
  END hist_data[30]
  PIN hist_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  245.52 0 245.544 0.084 ;
    END
  END hist_data[31]
  PIN hist_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.096 0 246.12 0.084 ;
    END
  END hist_data[32]
  PIN hist_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  246.672 0 246.696 0.084 ;
    END
  END hist_data[33]
  PIN hist_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.248 0 247.272 0.084 ;
    END
  END hist_data[34]
  PIN hist_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  247.824 0 247.848 0.084 ;
    END
  END hist_data[35]
  PIN hist_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.4 0 248.424 0.084 ;
    END
  END hist_data[36]
  PIN hist_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  248.976 0 249 0.084 ;
    END
  END hist_data[37]
  PIN hist_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  249.552 0 249.576 0.084 ;
    END
  END hist_data[38]
  PIN hist_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.128 0 250.152 0.084 ;
    END
  END hist_data[39]
  PIN hist_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.392 0 229.416 0.084 ;
    END
  END hist_data[3]
  PIN hist_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  250.704 0 250.728 0.084 ;
    END
  END hist_data[40]
  PIN hist_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.28 0 251.304 0.084 ;
    END
  END hist_data[41]
  PIN hist_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  251.856 0 251.88 0.084 ;
    END
  END hist_data[42]
  PIN hist_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  252.432 0 252.456 0.084 ;
    END
  END hist_data[43]
  PIN hist_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.008 0 253.032 0.084 ;
    END
  END hist_data[44]
  PIN hist_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  253.584 0 253.608 0.084 ;
    END
  END hist_data[45]
  PIN hist_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.16 0 254.184 0.084 ;
    END
  END hist_data[46]
  PIN hist_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.736 0 254.76 0.084 ;
    END
  END hist_data[47]
  PIN hist_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.312 0 255.336 0.084 ;
    END
  END hist_data[48]
  PIN hist_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  255.888 0 255.912 0.084 ;
    END
  END hist_data[49]
  PIN hist_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  229.968 0 229.992 0.084 ;
    END
  END hist_data[4]
  PIN hist_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  256.464 0 256.488 0.084 ;
    END
  END hist_data[50]
  PIN hist_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  257.04 0 257.064 0.084 ;
    END
  END hist_data[51]
  PIN hist_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  257.616 0 257.64 0.084 ;
    END
  END hist_data[52]
  PIN hist_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258.192 0 258.216 0.084 ;
    END
  END hist_data[53]
  PIN hist_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  258.768 0 258.792 0.084 ;
    END
  END hist_data[54]
  PIN hist_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.344 0 259.368 0.084 ;
    END
  END hist_data[55]
  PIN hist_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  259.92 0 259.944 0.084 ;
    END
  END hist_data[56]
  PIN hist_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  260.496 0 260.52 0.084 ;
    END
  END hist_data[57]
  PIN hist_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.072 0 261.096 0.084 ;
    END
  END hist_data[58]
  PIN hist_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  261.648 0 261.672 0.084 ;
    END
  END hist_data[59]
  PIN hist_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  230.544 0 230.568 0.084 ;
    END
  END hist_data[5]
  PIN hist_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  262.224 0 262.248 0.084 ;
    END
  END hist_data[60]
  PIN hist_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  262.8 0 262.824 0.084 ;
    END
  END hist_data[61]
  PIN hist_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.376 0 263.4 0.084 ;
    END
  END hist_data[62]
  PIN hist_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.952 0 263.976 0.084 ;
    END
  END hist_data[63]
  PIN hist_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.12 0 231.144 0.084 ;
    END
  END hist_data[6]
  PIN hist_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  231.696 0 231.72 0.084 ;
    END
  END hist_data[7]
  PIN hist_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.272 0 232.296 0.084 ;
    END
  END hist_data[8]
  PIN hist_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  232.848 0 232.872 0.084 ;
    END
  END hist_data[9]
  PIN hist_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  227.088 0 227.112 0.084 ;
    END
  END hist_ready
  PIN hist_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  226.512 0 226.536 0.084 ;
    END
  END hist_valid
  PIN lane_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.216 0 15.24 0.084 ;
    END
  END lane_clk0
  PIN lane_clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.808 0 41.832 0.084 ;
    END
  END lane_clk1
  PIN lane_clk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.448 0 68.472 0.084 ;
    END
  END lane_clk2
  PIN lane_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.088 0 95.112 0.084 ;
    END
  END lane_clk3
  PIN lane_clk4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.728 0 121.752 0.084 ;
    END
  END lane_clk4
  PIN lane_clk5
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.368 0 148.392 0.084 ;
    END
  END lane_clk5
  PIN lane_clk6
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.96 0 174.984 0.084 ;
    END
  END lane_clk6
  PIN lane_clk7
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.6 0 201.624 0.084 ;
    END
  END lane_clk7
  PIN lane_data0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.376 0 11.4 0.084 ;
    END
  END lane_data0[0]
  PIN lane_data0[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.136 0 17.16 0.084 ;
    END
  END lane_data0[10]
  PIN lane_data0[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.616 0 17.64 0.084 ;
    END
  END lane_data0[11]
  PIN lane_data0[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.096 0 18.12 0.084 ;
    END
  END lane_data0[12]
  PIN lane_data0[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.576 0 18.6 0.084 ;
    END
  END lane_data0[13]
  PIN lane_data0[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.056 0 19.08 0.084 ;
    END
  END lane_data0[14]
  PIN lane_data0[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.536 0 19.56 0.084 ;
    END
  END lane_data0[15]
  PIN lane_data0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.856 0 11.88 0.084 ;
    END
  END lane_data0[1]
  PIN lane_data0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.336 0 12.36 0.084 ;
    END
  END lane_data0[2]
  PIN lane_data0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.816 0 12.84 0.084 ;
    END
  END lane_data0[3]
  PIN lane_data0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.296 0 13.32 0.084 ;
    END
  END lane_data0[4]
  PIN lane_data0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.776 0 13.8 0.084 ;
    END
  END lane_data0[5]
  PIN lane_data0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.256 0 14.28 0.084 ;
    END
  END lane_data0[6]
  PIN lane_data0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.736 0 14.76 0.084 ;
    END
  END lane_data0[7]
  PIN lane_data0[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.176 0 16.2 0.084 ;
    END
  END lane_data0[8]
  PIN lane_data0[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.656 0 16.68 0.084 ;
    END
  END lane_data0[9]
  PIN lane_data1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.968 0 37.992 0.084 ;
    END
  END lane_data1[0]
  PIN lane_data1[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 0 43.752 0.084 ;
    END
  END lane_data1[10]
  PIN lane_data1[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.208 0 44.232 0.084 ;
    END
  END lane_data1[11]
  PIN lane_data1[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.688 0 44.712 0.084 ;
    END
  END lane_data1[12]
  PIN lane_data1[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.168 0 45.192 0.084 ;
    END
  END lane_data1[13]
  PIN lane_data1[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.648 0 45.672 0.084 ;
    END
  END lane_data1[14]
  PIN lane_data1[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.128 0 46.152 0.084 ;
    END
  END lane_data1[15]
  PIN lane_data1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.448 0 38.472 0.084 ;
    END
  END lane_data1[1]
  PIN lane_data1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.928 0 38.952 0.084 ;
    END
  END lane_data1[2]
  PIN lane_data1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.408 0 39.432 0.084 ;
    END
  END lane_data1[3]
  PIN lane_data1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.888 0 39.912 0.084 ;
    END
  END lane_data1[4]
  PIN lane_data1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.368 0 40.392 0.084 ;
    END
  END lane_data1[5]
  PIN lane_data1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.848 0 40.872 0.084 ;
    END
  END lane_data1[6]
  PIN lane_data1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.328 0 41.352 0.084 ;
    END
  END lane_data1[7]
  PIN lane_data1[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.768 0 42.792 0.084 ;
    END
  END lane_data1[8]
  PIN lane_data1[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.248 0 43.272 0.084 ;
    END
  END lane_data1[9]
  PIN lane_data2[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.608 0 64.632 0.084 ;
    END
  END lane_data2[0]
  PIN lane_data2[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.368 0 70.392 0.084 ;
    END
  END lane_data2[10]
  PIN lane_data2[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.848 0 70.872 0.084 ;
    END
  END lane_data2[11]
  PIN lane_data2[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.328 0 71.352 0.084 ;
    END
  END lane_data2[12]
  PIN lane_data2[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.808 0 71.832 0.084 ;
    END
  END lane_data2[13]
  PIN lane_data2[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.288 0 72.312 0.084 ;
    END
  END lane_data2[14]
  PIN lane_data2[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.768 0 72.792 0.084 ;
    END
  END lane_data2[15]
  PIN lane_data2[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.088 0 65.112 0.084 ;
    END
  END lane_data2[1]
  PIN lane_data2[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.568 0 65.592 0.084 ;
    END
  END lane_data2[2]
  PIN lane_data2[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.048 0 66.072 0.084 ;
    END
  END lane_data2[3]
  PIN lane_data2[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.528 0 66.552 0.084 ;
    END
  END lane_data2[4]
  PIN lane_data2[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.008 0 67.032 0.084 ;
    END
  END lane_data2[5]
  PIN lane_data2[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.488 0 67.512 0.084 ;
    END
  END lane_data2[6]
  PIN lane_data2[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.968 0 67.992 0.084 ;
    END
  END lane_data2[7]
  PIN lane_data2[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.408 0 69.432 0.084 ;
    END
  END lane_data2[8]
  PIN lane_data2[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.888 0 69.912 0.084 ;
    END
  END lane_data2[9]
  PIN lane_data3[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.248 0 91.272 0.084 ;
    END
  END lane_data3[0]
  PIN lane_data3[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.008 0 97.032 0.084 ;
    END
  END lane_data3[10]
  PIN lane_data3[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.488 0 97.512 0.084 ;
    END
  END lane_data3[11]
  PIN lane_data3[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.968 0 97.992 0.084 ;
    END
  END lane_data3[12]
  PIN lane_data3[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.448 0 98.472 0.084 ;
    END
  END lane_data3[13]
  PIN lane_data3[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.928 0 98.952 0.084 ;
    END
  END lane_data3[14]
  PIN lane_data3[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.408 0 99.432 0.084 ;
    END
  END lane_data3[15]
  PIN lane_data3[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.728 0 91.752 0.084 ;
    END
  END lane_data3[1]
  PIN lane_data3[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.208 0 92.232 0.084 ;
    END
  END lane_data3[2]
  PIN lane_data3[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.688 0 92.712 0.084 ;
    END
  END lane_data3[3]
  PIN lane_data3[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.168 0 93.192 0.084 ;
    END
  END lane_data3[4]
  PIN lane_data3[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.648 0 93.672 0.084 ;
    END
  END lane_data3[5]
  PIN lane_data3[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.128 0 94.152 0.084 ;
    END
  END lane_data3[6]
  PIN lane_data3[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.608 0 94.632 0.084 ;
    END
  END lane_data3[7]
  PIN lane_data3[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.048 0 96.072 0.084 ;
    END
  END lane_data3[8]
  PIN lane_data3[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.528 0 96.552 0.084 ;
    END
  END lane_data3[9]
  PIN lane_data4[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.888 0 117.912 0.084 ;
    END
  END lane_data4[0]
  PIN lane_data4[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.648 0 123.672 0.084 ;
    END
  END lane_data4[10]
  PIN lane_data4[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.128 0 124.152 0.084 ;
    END
  END lane_data4[11]
  PIN lane_data4[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.608 0 124.632 0.084 ;
    END
  END lane_data4[12]
  PIN lane_data4[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.088 0 125.112 0.084 ;
    END
  END lane_data4[13]
  PIN lane_data4[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.568 0 125.592 0.084 ;
    END
  END lane_data4[14]
  PIN lane_data4[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.048 0 126.072 0.084 ;
    END
  END lane_data4[15]
  PIN lane_data4[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.368 0 118.392 0.084 ;
    END
  END lane_data4[1]
  PIN lane_data4[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.848 0 118.872 0.084 ;
    END
  END lane_data4[2]
  PIN lane_data4[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.328 0 119.352 0.084 ;
    END
  END lane_data4[3]
  PIN lane_data4[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.808 0 119.832 0.084 ;
    END
  END lane_data4[4]
  PIN lane_data4[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.288 0 120.312 0.084 ;
    END
  END lane_data4[5]
  PIN lane_data4[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 0 120.792 0.084 ;
    END
  END lane_data4[6]
  PIN lane_data4[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.248 0 121.272 0.084 ;
    END
  END lane_data4[7]
  PIN lane_data4[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.688 0 122.712 0.084 ;
    END
  END lane_data4[8]
  PIN lane_data4[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.168 0 123.192 0.084 ;
    END
  END lane_data4[9]
  PIN lane_data5[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.528 0 144.552 0.084 ;
    END
  END lane_data5[0]
  PIN lane_data5[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.288 0 150.312 0.084 ;
    END
  END lane_data5[10]
  PIN lane_data5[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.768 0 150.792 0.084 ;
    END
  END lane_data5[11]
  PIN lane_data5[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.248 0 151.272 0.084 ;
    END
  END lane_data5[12]
  PIN lane_data5[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.728 0 151.752 0.084 ;
    END
  END lane_data5[13]
  PIN lane_data5[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.208 0 152.232 0.084 ;
    END
  END lane_data5[14]
  PIN lane_data5[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.688 0 152.712 0.084 ;
    END
  END lane_data5[15]
  PIN lane_data5[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.008 0 145.032 0.084 ;
    END
  END lane_data5[1]
  PIN lane_data5[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.488 0 145.512 0.084 ;
    END
  END lane_data5[2]
  PIN lane_data5[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.968 0 145.992 0.084 ;
    END
  END lane_data5[3]
  PIN lane_data5[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.448 0 146.472 0.084 ;
    END
  END lane_data5[4]
  PIN lane_data5[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.928 0 146.952 0.084 ;
    END
  END lane_data5[5]
  PIN lane_data5[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.408 0 147.432 0.084 ;
    END
  END lane_data5[6]
  PIN lane_data5[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.888 0 147.912 0.084 ;
    END
  END lane_data5[7]
  PIN lane_data5[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.328 0 149.352 0.084 ;
    END
  END lane_data5[8]
  PIN lane_data5[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.808 0 149.832 0.084 ;
    END
  END lane_data5[9]
  PIN lane_data6[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.12 0 171.144 0.084 ;
    END
  END lane_data6[0]
  PIN lane_data6[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.88 0 176.904 0.084 ;
    END
  END lane_data6[10]
  PIN lane_data6[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.36 0 177.384 0.084 ;
    END
  END lane_data6[11]
  PIN lane_data6[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.84 0 177.864 0.084 ;
    END
  END lane_data6[12]
  PIN lane_data6[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.32 0 178.344 0.084 ;
    END
  END lane_data6[13]
  PIN lane_data6[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.8 0 178.824 0.084 ;
    END
  END lane_data6[14]
  PIN lane_data6[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.28 0 179.304 0.084 ;
    END
  END lane_data6[15]
  PIN lane_data6[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.6 0 171.624 0.084 ;
    END
  END lane_data6[1]
  PIN lane_data6[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.08 0 172.104 0.084 ;
    END
  END lane_data6[2]
  PIN lane_data6[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.56 0 172.584 0.084 ;
    END
  END lane_data6[3]
  PIN lane_data6[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.04 0 173.064 0.084 ;
    END
  END lane_data6[4]
  PIN lane_data6[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.52 0 173.544 0.084 ;
    END
  END lane_data6[5]
  PIN lane_data6[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174 0 174.024 0.084 ;
    END
  END lane_data6[6]
  PIN lane_data6[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.48 0 174.504 0.084 ;
    END
  END lane_data6[7]
  PIN lane_data6[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.92 0 175.944 0.084 ;
    END
  END lane_data6[8]
  PIN lane_data6[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.4 0 176.424 0.084 ;
    END
  END lane_data6[9]
  PIN lane_data7[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.76 0 197.784 0.084 ;
    END
  END lane_data7[0]
  PIN lane_data7[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.52 0 203.544 0.084 ;
    END
  END lane_data7[10]
  PIN lane_data7[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204 0 204.024 0.084 ;
    END
  END lane_data7[11]
  PIN lane_data7[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.48 0 204.504 0.084 ;
    END
  END lane_data7[12]
  PIN lane_data7[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.96 0 204.984 0.084 ;
    END
  END lane_data7[13]
  PIN lane_data7[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.44 0 205.464 0.084 ;
    END
  END lane_data7[14]
  PIN lane_data7[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.92 0 205.944 0.084 ;
    END
  END lane_data7[15]
  PIN lane_data7[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.24 0 198.264 0.084 ;
    END
  END lane_data7[1]
  PIN lane_data7[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.72 0 198.744 0.084 ;
    END
  END lane_data7[2]
  PIN lane_data7[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.2 0 199.224 0.084 ;
    END
  END lane_data7[3]
  PIN lane_data7[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.68 0 199.704 0.084 ;
    END
  END lane_data7[4]
  PIN lane_data7[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.16 0 200.184 0.084 ;
    END
  END lane_data7[5]
  PIN lane_data7[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.64 0 200.664 0.084 ;
    END
  END lane_data7[6]
  PIN lane_data7[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.12 0 201.144 0.084 ;
    END
  END lane_data7[7]
  PIN lane_data7[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.56 0 202.584 0.084 ;
    END
  END lane_data7[8]
  PIN lane_data7[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.04 0 203.064 0.084 ;
    END
  END lane_data7[9]
  PIN lane_rst_n0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.12 0.084 3.144 ;
    END
  END lane_rst_n0
  PIN lane_rst_n1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.984 0.084 4.008 ;
    END
  END lane_rst_n1
  PIN lane_rst_n2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.848 0.084 4.872 ;
    END
  END lane_rst_n2
  PIN lane_rst_n3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.712 0.084 5.736 ;
    END
  END lane_rst_n3
  PIN lane_rst_n4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.576 0.084 6.6 ;
    END
  END lane_rst_n4
  PIN lane_rst_n5
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.44 0.084 7.464 ;
    END
  END lane_rst_n5
  PIN lane_rst_n6
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.304 0.084 8.328 ;
    END
  END lane_rst_n6
  PIN lane_rst_n7
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.168 0.084 9.192 ;
    END
  END lane_rst_n7
  PIN lane_valid0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.696 0 15.72 0.084 ;
    END
  END lane_valid0
  PIN lane_valid1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.288 0 42.312 0.084 ;
    END
  END lane_valid1
  PIN lane_valid2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.084 ;
    END
  END lane_valid2
  PIN lane_valid3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.568 0 95.592 0.084 ;
    END
  END lane_valid3
  PIN lane_valid4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 0 122.232 0.084 ;
    END
  END lane_valid4
  PIN lane_valid5
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.848 0 148.872 0.084 ;
    END
  END lane_valid5
  PIN lane_valid6
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.44 0 175.464 0.084 ;
    END
  END lane_valid6
  PIN lane_valid7
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.08 0 202.104 0.084 ;
    END
  END lane_valid7
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.608 0.084 58.632 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.336 0.084 60.36 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.8 0.084 16.824 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.848 0.084 28.872 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.944 0.084 40.968 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.992 0.084 53.016 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.088 0.084 65.112 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.136 0.084 77.16 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.232 0.084 89.256 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 101.328 0.084 101.352 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.664 0.084 17.688 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.712 0.084 29.736 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.808 0.084 41.832 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.084 53.88 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.952 0.084 65.976 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78 0.084 78.024 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.096 0.084 90.12 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.192 0.084 102.216 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.472 0.084 59.496 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  265.36 2.151 266.96 108.819 ;
        RECT  243.76 2.151 245.36 108.819 ;
        RECT  222.16 2.151 223.76 108.819 ;
        RECT  200.56 2.151 202.16 108.819 ;
        RECT  178.96 2.151 180.56 108.819 ;
        RECT  157.36 2.151 158.96 108.819 ;
        RECT  135.76 2.151 137.36 108.819 ;
        RECT  114.16 2.151 115.76 108.819 ;
        RECT  92.56 2.151 94.16 108.819 ;
        RECT  70.96 2.151 72.56 108.819 ;
        RECT  49.36 2.151 50.96 108.819 ;
        RECT  27.76 2.151 29.36 108.819 ;
        RECT  6.16 2.151 7.76 108.819 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  262.56 2.151 264.16 108.819 ;
        RECT  240.96 2.151 242.56 108.819 ;
        RECT  219.36 2.151 220.96 108.819 ;
        RECT  197.76 2.151 199.36 108.819 ;
        RECT  176.16 2.151 177.76 108.819 ;
        RECT  154.56 2.151 156.16 108.819 ;
        RECT  132.96 2.151 134.56 108.819 ;
        RECT  111.36 2.151 112.96 108.819 ;
        RECT  89.76 2.151 91.36 108.819 ;
        RECT  68.16 2.151 69.76 108.819 ;
        RECT  46.56 2.151 48.16 108.819 ;
        RECT  24.96 2.151 26.56 108.819 ;
        RECT  3.36 2.151 4.96 108.819 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 277.452 110.97 ;
    LAYER LVTP ;
     RECT  0 0 277.452 110.97 ;
    LAYER RVTN ;
     RECT  0 0 277.452 110.97 ;
    LAYER RVTP ;
     RECT  0 0 277.452 110.97 ;
    LAYER SLVTN ;
     RECT  0 0 277.452 110.97 ;
    LAYER SLVTP ;
     RECT  0 0 277.452 110.97 ;
    LAYER M1 ;
     RECT  0 0 277.452 110.97 ;
    LAYER M2 ;
     RECT  0 0 277.452 110.97 ;
    LAYER M3 ;
     RECT  0 0 277.452 110.97 ;
    LAYER M4 ;
     RECT  0 0 277.452 110.97 ;
    LAYER M5 ;
     RECT  0 0 277.452 110.97 ;
    LAYER M6 ;
     RECT  0 0 277.452 110.97 ;
    LAYER M7 ;
     RECT  0 0 277.452 110.97 ;
    LAYER M8 ;
     RECT  3.752 92.56 274.296 94.16 ;
     RECT  3.752 70.96 274.296 72.56 ;
     RECT  3.752 49.36 274.296 50.96 ;
     RECT  3.752 27.76 274.296 29.36 ;
     RECT  3.752 6.16 274.296 7.76 ;
     RECT  2.888 89.76 273.432 91.36 ;
     RECT  2.888 68.16 273.432 69.76 ;
     RECT  2.888 46.56 273.432 48.16 ;
     RECT  2.888 24.96 273.432 26.56 ;
     RECT  2.888 3.36 273.432 4.96 ;
  END
END saharsa_mpr
END LIBRARY
