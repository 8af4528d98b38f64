# Abstract of the routed tiadc_corrector, written by make handoff
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiadc_corrector
  FOREIGN tiadc_corrector 0 0 ;
  CLASS BLOCK ;
  SIZE 210.06 BY 105.03 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 52.512 210.06 52.536 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 53.472 210.06 53.496 ;
    END
  END core_rst_n
  PIN ddc_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.696 104.946 3.72 105.03 ;
    END
  END ddc_data[0]
  PIN ddc_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.896 104.946 34.92 105.03 ;
    END
  END ddc_data[10]
  PIN ddc_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.016 104.946 38.04 105.03 ;
    END
  END ddc_data[11]
  PIN ddc_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.136 104.946 41.16 105.03 ;
    END
  END ddc_data[12]
  PIN ddc_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.256 104.946 44.28 105.03 ;
    END
  END ddc_data[13]
  PIN ddc_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.376 104.946 47.4 105.03 ;
    END
  END ddc_data[14]
  PIN ddc_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 104.946 50.52 105.03 ;
    END
  END ddc_data[15]
  PIN ddc_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.616 104.946 53.64 105.03 ;
    END
  END ddc_data[16]
  PIN ddc_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.736 104.946 56.76 105.03 ;
    END
  END ddc_data[17]
  PIN ddc_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 104.946 59.88 105.03 ;
    END
  END ddc_data[18]
  PIN ddc_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.976 104.946 63 105.03 ;
    END
  END ddc_data[19]
  PIN ddc_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.816 104.946 6.84 105.03 ;
    END
  END ddc_data[1]
  PIN ddc_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.096 104.946 66.12 105.03 ;
    END
  END ddc_data[20]
  PIN ddc_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.216 104.946 69.24 105.03 ;
    END
  END ddc_data[21]
  PIN ddc_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.336 104.946 72.36 105.03 ;
    END
  END ddc_data[22]
  PIN ddc_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.456 104.946 75.48 105.03 ;
    END
  END ddc_data[23]
  PIN ddc_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.576 104.946 78.6 105.03 ;
    END
  END ddc_data[24]
  PIN ddc_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 104.946 81.72 105.03 ;
    END
  END ddc_data[25]
  PIN ddc_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.816 104.946 84.84 105.03 ;
    END
  END ddc_data[26]
  PIN ddc_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.936 104.946 87.96 105.03 ;
    END
  END ddc_data[27]
  PIN ddc_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.056 104.946 91.08 105.03 ;
    END
  END ddc_data[28]
  PIN ddc_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.176 104.946 94.2 105.03 ;
    END
  END ddc_data[29]
  PIN ddc_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.936 104.946 9.96 105.03 ;
    END
  END ddc_data[2]
  PIN ddc_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.296 104.946 97.32 105.03 ;
    END
  END ddc_data[30]
  PIN ddc_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.416 104.946 100.44 105.03 ;
    END
  END ddc_data[31]
  PIN ddc_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.536 104.946 103.56 105.03 ;
    END
  END ddc_data[32]
  PIN ddc_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.656 104.946 106.68 105.03 ;
    END
  END ddc_data[33]
  PIN ddc_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.776 104.946 109.8 105.03 ;
    END
  END ddc_data[34]
  PIN ddc_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.896 104.946 112.92 105.03 ;
    END
  END ddc_data[35]
  PIN ddc_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.016 104.946 116.04 105.03 ;
    END
  END ddc_data[36]
  PIN ddc_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.136 104.946 119.16 105.03 ;
    END
  END ddc_data[37]
  PIN ddc_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.256 104.946 122.28 105.03 ;
    END
  END ddc_data[38]
  PIN ddc_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.376 104.946 125.4 105.03 ;
    END
  END ddc_data[39]
  PIN ddc_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.056 104.946 13.08 105.03 ;
    END
  END ddc_data[3]
  PIN ddc_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.496 104.946 128.52 105.03 ;
    END
  END ddc_data[40]
  PIN ddc_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.616 104.946 131.64 105.03 ;
    END
  END ddc_data[41]
  PIN ddc_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.736 104.946 134.76 105.03 ;
    END
  END ddc_data[42]
  PIN ddc_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 104.946 137.88 105.03 ;
    END
  END ddc_data[43]
  PIN ddc_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.976 104.946 141 105.03 ;
    END
  END ddc_data[44]
  PIN ddc_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.096 104.946 144.12 105.03 ;
    END
  END ddc_data[45]
  PIN ddc_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.216 104.946 147.24 105.03 ;
    END
  END ddc_data[46]
  PIN ddc_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.336 104.946 150.36 105.03 ;
    END
  END ddc_data[47]
  PIN ddc_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.456 104.946 153.48 105.03 ;
    END
  END ddc_data[48]
  PIN ddc_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.576 104.946 156.6 105.03 ;
    END
  END ddc_data[49]
  PIN ddc_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.176 104.946 16.2 105.03 ;
    END
  END ddc_data[4]
  PIN ddc_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.696 104.946 159.72 105.03 ;
    END
  END ddc_data[50]
  PIN ddc_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.816 104.946 162.84 105.03 ;
    END
  END ddc_data[51]
  PIN ddc_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.936 104.946 165.96 105.03 ;
    END
  END ddc_data[52]
  PIN ddc_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.056 104.946 169.08 105.03 ;
    END
  END ddc_data[53]
  PIN ddc_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.176 104.946 172.2 105.03 ;
    END
  END ddc_data[54]
  PIN ddc_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.296 104.946 175.32 105.03 ;
    END
  END ddc_data[55]
  PIN ddc_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.416 104.946 178.44 105.03 ;
    END
  END ddc_data[56]
  PIN ddc_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.536 104.946 181.56 105.03 ;
    END
  END ddc_data[57]
  PIN ddc_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.656 104.946 184.68 105.03 ;
    END
  END ddc_data[58]
  PIN ddc_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.776 104.946 187.8 105.03 ;
    END
  END ddc_data[59]
  PIN ddc_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.296 104.946 19.32 105.03 ;
    END
  END ddc_data[5]
  PIN ddc_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.896 104.946 190.92 105.03 ;
    END
  END ddc_data[60]
  PIN ddc_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.016 104.946 194.04 105.03 ;
    END
  END ddc_data[61]
  PIN ddc_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.136 104.946 197.16 105.03 ;
    END
  END ddc_data[62]
  PIN ddc_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.256 104.946 200.28 105.03 ;
    END
  END ddc_data[63]
  PIN ddc_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.416 104.946 22.44 105.03 ;
    END
  END ddc_data[6]
  PIN ddc_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.536 104.946 25.56 105.03 ;
    END
  END ddc_data[7]
  PIN ddc_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.656 104.946 28.68 105.03 ;
    END
  END ddc_data[8]
  PIN ddc_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.776 104.946 31.8 105.03 ;
    END
  END ddc_data[9]
  PIN ddc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.376 104.946 203.4 105.03 ;
    END
  END ddc_valid
  PIN fwd_clk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.888 0 27.912 0.084 ;
    END
  END fwd_clk0
  PIN fwd_clk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.296 0 79.32 0.084 ;
    END
  END fwd_clk1
  PIN fwd_clk2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.752 0 130.776 0.084 ;
    END
  END fwd_clk2
  PIN fwd_clk3
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.16 0 182.184 0.084 ;
    END
  END fwd_clk3
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 64.032 210.06 64.056 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 73.632 210.06 73.656 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 74.592 210.06 74.616 ;
    END
  END haddr[11]
  PIN haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 75.552 210.06 75.576 ;
    END
  END haddr[12]
  PIN haddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 76.512 210.06 76.536 ;
    END
  END haddr[13]
  PIN haddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 77.472 210.06 77.496 ;
    END
  END haddr[14]
  PIN haddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 78.432 210.06 78.456 ;
    END
  END haddr[15]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 64.992 210.06 65.016 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 65.952 210.06 65.976 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 66.912 210.06 66.936 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 67.872 210.06 67.896 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 68.832 210.06 68.856 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 69.792 210.06 69.816 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 70.752 210.06 70.776 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 71.712 210.06 71.736 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 72.672 210.06 72.696 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 54.432 210.06 54.456 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 82.272 210.06 82.296 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 91.872 210.06 91.896 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 92.832 210.06 92.856 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 93.792 210.06 93.816 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 94.752 210.06 94.776 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 95.712 210.06 95.736 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 96.672 210.06 96.696 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 51.552 210.06 51.576 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 50.592 210.06 50.616 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 49.632 210.06 49.656 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 48.672 210.06 48.696 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 83.232 210.06 83.256 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 47.712 210.06 47.736 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 46.752 210.06 46.776 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 45.792 210.06 45.816 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 44.832 210.06 44.856 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 43.872 210.06 43.896 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 42.912 210.06 42.936 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 41.952 210.06 41.976 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 40.992 210.06 41.016 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 40.032 210.06 40.056 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 39.072 210.06 39.096 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 84.192 210.06 84.216 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 38.112 210.06 38.136 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 37.152 210.06 37.176 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 85.152 210.06 85.176 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 86.112 210.06 86.136 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 87.072 210.06 87.096 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 88.032 210.06 88.056 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 88.992 210.06 89.016 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 89.952 210.06 89.976 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 90.912 210.06 90.936 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 57.312 210.06 57.336 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 79.392 210.06 79.416 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 55.392 210.06 55.416 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 80.352 210.06 80.376 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 56.352 210.06 56.376 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 61.152 210.06 61.176 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 62.112 210.06 62.136 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 63.072 210.06 63.096 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 58.272 210.06 58.296 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 59.232 210.06 59.256 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 36.192 210.06 36.216 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 26.592 210.06 26.616 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 25.632 210.06 25.656 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 24.672 210.06 24.696 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 23.712 210.06 23.736 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 22.752 210.06 22.776 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 21.792 210.06 21.816 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 20.832 210.06 20.856 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 19.872 210.06 19.896 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 18.912 210.06 18.936 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 17.952 210.06 17.976 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 35.232 210.06 35.256 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 16.992 210.06 17.016 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 16.032 210.06 16.056 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 15.072 210.06 15.096 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 14.112 210.06 14.136 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 13.152 210.06 13.176 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 12.192 210.06 12.216 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 11.232 210.06 11.256 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 10.272 210.06 10.296 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 9.312 210.06 9.336 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 8.352 210.06 8.376 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 34.272 210.06 34.296 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 7.392 210.06 7.416 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 6.432 210.06 6.456 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 33.312 210.06 33.336 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 32.352 210.06 32.376 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 31.392 210.06 31.416 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 30.432 210.06 30.456 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 29.472 210.06 29.496 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 28.512 210.06 28.536 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 27.552 210.06 27.576 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 60.192 210.06 60.216 ;
    END
  END hwrite
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  209.976 81.312 210.06 81.336 ;
    END
  END irq
  PIN lane0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.704 0 22.728 0.084 ;
    END
  END lane0_data[0]
  PIN lane0_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.208 0 32.232 0.084 ;
    END
  END lane0_data[10]
  PIN lane0_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.072 0 33.096 0.084 ;
    END
  END lane0_data[11]
  PIN lane0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.568 0 23.592 0.084 ;
    END
  END lane0_data[1]
  PIN lane0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.432 0 24.456 0.084 ;
    END
  END lane0_data[2]
  PIN lane0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.296 0 25.32 0.084 ;
    END
  END lane0_data[3]
  PIN lane0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 0 26.184 0.084 ;
    END
  END lane0_data[4]
  PIN lane0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.024 0 27.048 0.084 ;
    END
  END lane0_data[5]
  PIN lane0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.752 0 28.776 0.084 ;
    END
  END lane0_data[6]
  PIN lane0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.616 0 29.64 0.084 ;
    END
  END lane0_data[7]
  PIN lane0_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.48 0 30.504 0.084 ;
    END
  END lane0_data[8]
  PIN lane0_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.344 0 31.368 0.084 ;
    END
  END lane0_data[9]
  PIN lane0_ovr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.936 0 33.96 0.084 ;
    END
  END lane0_ovr
  PIN lane0_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.84 0 21.864 0.084 ;
    END
  END lane0_rst_n
  PIN lane1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 0 74.136 0.084 ;
    END
  END lane1_data[0]
  PIN lane1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.616 0 83.64 0.084 ;
    END
  END lane1_data[10]
  PIN lane1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.48 0 84.504 0.084 ;
    END
  END lane1_data[11]
  PIN lane1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.976 0 75 0.084 ;
    END
  END lane1_data[1]
  PIN lane1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.84 0 75.864 0.084 ;
    END
  END lane1_data[2]
  PIN lane1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.704 0 76.728 0.084 ;
    END
  END lane1_data[3]
  PIN lane1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.568 0 77.592 0.084 ;
    END
  END lane1_data[4]
  PIN lane1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.432 0 78.456 0.084 ;
    END
  END lane1_data[5]
  PIN lane1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 0 80.184 0.084 ;
    END
  END lane1_data[6]
  PIN lane1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.024 0 81.048 0.084 ;
    END
  END lane1_data[7]
  PIN lane1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.888 0 81.912 0.084 ;
    END
  END lane1_data[8]
  PIN lane1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.752 0 82.776 0.084 ;
    END
  END lane1_data[9]
  PIN lane1_ovr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.344 0 85.368 0.084 ;
    END
  END lane1_ovr
  PIN lane1_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.248 0 73.272 0.084 ;
    END
  END lane1_rst_n
  PIN lane2_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.568 0 125.592 0.084 ;
    END
  END lane2_data[0]
  PIN lane2_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.072 0 135.096 0.084 ;
    END
  END lane2_data[10]
  PIN lane2_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.936 0 135.96 0.084 ;
    END
  END lane2_data[11]
  PIN lane2_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.432 0 126.456 0.084 ;
    END
  END lane2_data[1]
  PIN lane2_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.296 0 127.32 0.084 ;
    END
  END lane2_data[2]
  PIN lane2_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.16 0 128.184 0.084 ;
    END
  END lane2_data[3]
  PIN lane2_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 0 129.048 0.084 ;
    END
  END lane2_data[4]
  PIN lane2_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.888 0 129.912 0.084 ;
    END
  END lane2_data[5]
  PIN lane2_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.616 0 131.64 0.084 ;
    END
  END lane2_data[6]
  PIN lane2_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.48 0 132.504 0.084 ;
    END
  END lane2_data[7]
  PIN lane2_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.344 0 133.368 0.084 ;
    END
  END lane2_data[8]
  PIN lane2_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.208 0 134.232 0.084 ;
    END
  END lane2_data[9]
  PIN lane2_ovr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.8 0 136.824 0.084 ;
    END
  END lane2_ovr
  PIN lane2_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.704 0 124.728 0.084 ;
    END
  END lane2_rst_n
  PIN lane3_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.976 0 177 0.084 ;
    END
  END lane3_data[0]
  PIN lane3_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.48 0 186.504 0.084 ;
    END
  END lane3_data[10]
  PIN lane3_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.344 0 187.368 0.084 ;
    END
  END lane3_data[11]
  PIN lane3_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.84 0 177.864 0.084 ;
    END
  END lane3_data[1]
  PIN lane3_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.704 0 178.728 0.084 ;
    END
  END lane3_data[2]
  PIN lane3_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.568 0 179.592 0.084 ;
    END
  END lane3_data[3]
  PIN lane3_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.432 0 180.456 0.084 ;
    END
  END lane3_data[4]
  PIN lane3_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.296 0 181.32 0.084 ;
    END
  END lane3_data[5]
  PIN lane3_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.024 0 183.048 0.084 ;
    END
  END lane3_data[6]
  PIN lane3_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.888 0 183.912 0.084 ;
    END
  END lane3_data[7]
  PIN lane3_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.752 0 184.776 0.084 ;
    END
  END lane3_data[8]
  PIN lane3_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.616 0 185.64 0.084 ;
    END
  END lane3_data[9]
  PIN lane3_ovr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.208 0 188.232 0.084 ;
    END
  END lane3_ovr
  PIN lane3_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.112 0 176.136 0.084 ;
    END
  END lane3_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.968 0.07 44 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.016 0.07 46.048 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 48 0.07 48.032 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.984 0.07 50.016 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 51.968 0.07 52 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.016 0.07 54.048 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 56 0.07 56.032 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.984 0.07 58.016 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.968 0.07 60 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 46.976 0.07 47.008 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 49.024 0.07 49.056 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 51.008 0.07 51.04 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 52.992 0.07 53.024 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 54.976 0.07 55.008 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 57.024 0.07 57.056 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 59.008 0.07 59.04 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.992 0.07 61.024 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 44.992 0.07 45.024 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  199.152 1.071 199.696 103.959 ;
        RECT  188.352 1.071 188.896 103.959 ;
        RECT  177.552 1.071 178.096 103.959 ;
        RECT  166.752 1.071 167.296 103.959 ;
        RECT  155.952 1.071 156.496 103.959 ;
        RECT  145.152 1.071 145.696 103.959 ;
        RECT  134.352 1.071 134.896 103.959 ;
        RECT  123.552 1.071 124.096 103.959 ;
        RECT  112.752 1.071 113.296 103.959 ;
        RECT  101.952 1.071 102.496 103.959 ;
        RECT  91.152 1.071 91.696 103.959 ;
        RECT  80.352 1.071 80.896 103.959 ;
        RECT  69.552 1.071 70.096 103.959 ;
        RECT  58.752 1.071 59.296 103.959 ;
        RECT  47.952 1.071 48.496 103.959 ;
        RECT  37.152 1.071 37.696 103.959 ;
        RECT  26.352 1.071 26.896 103.959 ;
        RECT  15.552 1.071 16.096 103.959 ;
        RECT  4.752 1.071 5.296 103.959 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  198.288 1.071 198.832 103.959 ;
        RECT  187.488 1.071 188.032 103.959 ;
        RECT  176.688 1.071 177.232 103.959 ;
        RECT  165.888 1.071 166.432 103.959 ;
        RECT  155.088 1.071 155.632 103.959 ;
        RECT  144.288 1.071 144.832 103.959 ;
        RECT  133.488 1.071 134.032 103.959 ;
        RECT  122.688 1.071 123.232 103.959 ;
        RECT  111.888 1.071 112.432 103.959 ;
        RECT  101.088 1.071 101.632 103.959 ;
        RECT  90.288 1.071 90.832 103.959 ;
        RECT  79.488 1.071 80.032 103.959 ;
        RECT  68.688 1.071 69.232 103.959 ;
        RECT  57.888 1.071 58.432 103.959 ;
        RECT  47.088 1.071 47.632 103.959 ;
        RECT  36.288 1.071 36.832 103.959 ;
        RECT  25.488 1.071 26.032 103.959 ;
        RECT  14.688 1.071 15.232 103.959 ;
        RECT  3.888 1.071 4.432 103.959 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 210.06 105.03 ;
    LAYER LVTP ;
     RECT  0 0 210.06 105.03 ;
    LAYER RVTN ;
     RECT  0 0 210.06 105.03 ;
    LAYER RVTP ;
     RECT  0 0 210.06 105.03 ;
    LAYER SLVTN ;
     RECT  0 0 210.06 105.03 ;
    LAYER SLVTP ;
     RECT  0 0 210.06 105.03 ;
    LAYER M1 ;
     RECT  0 0 210.06 105.03 ;
    LAYER M2 ;
     RECT  0 0 210.06 105.03 ;
    LAYER M3 ;
     RECT  0 0 210.06 105.03 ;
    LAYER M4 ;
     RECT  0 0 210.06 105.03 ;
    LAYER M5 ;
     RECT  0 0 210.06 105.03 ;
    LAYER M6 ;
     RECT  0 0 210.06 105.03 ;
    LAYER M7 ;
     RECT  0 0 210.06 105.03 ;
  END
END tiadc_corrector
END LIBRARY
