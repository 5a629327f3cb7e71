# ----------------------------------------------------------------------
# cse_top.lef    Abstract of the cse_top hard macro
# ----------------------------------------------------------------------
# Written by flow/views_abstract.tcl from the final layout.
# Obstructions close M1, M2, M3, M4, M5, M6, M7, M8 over the block, and the supply
# pins lie on M9.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cse_top
  FOREIGN cse_top 0 0 ;
  CLASS BLOCK ;
  SIZE 230.742 BY 174.96 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.008 0.084 106.032 ;
    END
  END clk_core
  PIN clk_fab
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.248 174.876 205.272 174.96 ;
    END
  END clk_fab
  PIN pkt_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.28 174.876 197.304 174.96 ;
    END
  END pkt_in_tdata[0]
  PIN pkt_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.088 174.876 209.112 174.96 ;
    END
  END pkt_in_tdata[10]
  PIN pkt_in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.472 174.876 209.496 174.96 ;
    END
  END pkt_in_tdata[11]
  PIN pkt_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.84 174.876 207.864 174.96 ;
    END
  END pkt_in_tdata[12]
  PIN pkt_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.376 174.876 209.4 174.96 ;
    END
  END pkt_in_tdata[13]
  PIN pkt_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.08 174.876 202.104 174.96 ;
    END
  END pkt_in_tdata[14]
  PIN pkt_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.544 174.876 200.568 174.96 ;
    END
  END pkt_in_tdata[15]
  PIN pkt_in_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.64 174.876 200.664 174.96 ;
    END
  END pkt_in_tdata[16]
  PIN pkt_in_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.696 174.876 201.72 174.96 ;
    END
  END pkt_in_tdata[17]
  PIN pkt_in_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.448 174.876 200.472 174.96 ;
    END
  END pkt_in_tdata[18]
  PIN pkt_in_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.176 174.876 202.2 174.96 ;
    END
  END pkt_in_tdata[19]
  PIN pkt_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.968 174.876 199.992 174.96 ;
    END
  END pkt_in_tdata[1]
  PIN pkt_in_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.272 174.876 202.296 174.96 ;
    END
  END pkt_in_tdata[20]
  PIN pkt_in_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.632 174.876 205.656 174.96 ;
    END
  END pkt_in_tdata[21]
  PIN pkt_in_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.536 174.876 205.56 174.96 ;
    END
  END pkt_in_tdata[22]
  PIN pkt_in_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.192 174.876 204.216 174.96 ;
    END
  END pkt_in_tdata[23]
  PIN pkt_in_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.096 174.876 204.12 174.96 ;
    END
  END pkt_in_tdata[24]
  PIN pkt_in_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.92 174.876 205.944 174.96 ;
    END
  END pkt_in_tdata[25]
  PIN pkt_in_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.288 174.876 204.312 174.96 ;
    END
  END pkt_in_tdata[26]
  PIN pkt_in_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.016 174.876 206.04 174.96 ;
    END
  END pkt_in_tdata[27]
  PIN pkt_in_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.336 174.876 198.36 174.96 ;
    END
  END pkt_in_tdata[28]
  PIN pkt_in_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.184 174.876 197.208 174.96 ;
    END
  END pkt_in_tdata[29]
  PIN pkt_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.472 174.876 197.496 174.96 ;
    END
  END pkt_in_tdata[2]
  PIN pkt_in_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.896 174.876 196.92 174.96 ;
    END
  END pkt_in_tdata[30]
  PIN pkt_in_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.992 174.876 197.016 174.96 ;
    END
  END pkt_in_tdata[31]
  PIN pkt_in_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.088 174.876 197.112 174.96 ;
    END
  END pkt_in_tdata[32]
  PIN pkt_in_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.816 174.876 198.84 174.96 ;
    END
  END pkt_in_tdata[33]
  PIN pkt_in_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.624 174.876 198.648 174.96 ;
    END
  END pkt_in_tdata[34]
  PIN pkt_in_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.56 174.876 214.584 174.96 ;
    END
  END pkt_in_tdata[35]
  PIN pkt_in_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216 174.876 216.024 174.96 ;
    END
  END pkt_in_tdata[36]
  PIN pkt_in_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.752 174.876 214.776 174.96 ;
    END
  END pkt_in_tdata[37]
  PIN pkt_in_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.656 174.876 214.68 174.96 ;
    END
  END pkt_in_tdata[38]
  PIN pkt_in_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.192 174.876 216.216 174.96 ;
    END
  END pkt_in_tdata[39]
  PIN pkt_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.16 174.876 200.184 174.96 ;
    END
  END pkt_in_tdata[3]
  PIN pkt_in_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.096 174.876 216.12 174.96 ;
    END
  END pkt_in_tdata[40]
  PIN pkt_in_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.112 174.876 218.136 174.96 ;
    END
  END pkt_in_tdata[41]
  PIN pkt_in_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.208 174.876 218.232 174.96 ;
    END
  END pkt_in_tdata[42]
  PIN pkt_in_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.456 174.876 219.48 174.96 ;
    END
  END pkt_in_tdata[43]
  PIN pkt_in_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.552 174.876 219.576 174.96 ;
    END
  END pkt_in_tdata[44]
  PIN pkt_in_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.016 174.876 218.04 174.96 ;
    END
  END pkt_in_tdata[45]
  PIN pkt_in_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.648 174.876 219.672 174.96 ;
    END
  END pkt_in_tdata[46]
  PIN pkt_in_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.392 174.876 211.416 174.96 ;
    END
  END pkt_in_tdata[47]
  PIN pkt_in_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.008 174.876 211.032 174.96 ;
    END
  END pkt_in_tdata[48]
  PIN pkt_in_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.488 174.876 211.512 174.96 ;
    END
  END pkt_in_tdata[49]
  PIN pkt_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.72 174.876 198.744 174.96 ;
    END
  END pkt_in_tdata[4]
  PIN pkt_in_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.832 174.876 212.856 174.96 ;
    END
  END pkt_in_tdata[50]
  PIN pkt_in_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.16 174.876 212.184 174.96 ;
    END
  END pkt_in_tdata[51]
  PIN pkt_in_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.928 174.876 212.952 174.96 ;
    END
  END pkt_in_tdata[52]
  PIN pkt_in_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.464 174.876 214.488 174.96 ;
    END
  END pkt_in_tdata[53]
  PIN pkt_in_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.944 174.876 214.968 174.96 ;
    END
  END pkt_in_tdata[54]
  PIN pkt_in_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.848 174.876 214.872 174.96 ;
    END
  END pkt_in_tdata[55]
  PIN pkt_in_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.216 174.876 213.24 174.96 ;
    END
  END pkt_in_tdata[56]
  PIN pkt_in_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.232 174.876 215.256 174.96 ;
    END
  END pkt_in_tdata[57]
  PIN pkt_in_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.312 174.876 213.336 174.96 ;
    END
  END pkt_in_tdata[58]
  PIN pkt_in_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.056 174.876 217.08 174.96 ;
    END
  END pkt_in_tdata[59]
  PIN pkt_in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.664 174.876 197.688 174.96 ;
    END
  END pkt_in_tdata[5]
  PIN pkt_in_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.4 174.876 218.424 174.96 ;
    END
  END pkt_in_tdata[60]
  PIN pkt_in_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.304 174.876 218.328 174.96 ;
    END
  END pkt_in_tdata[61]
  PIN pkt_in_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.496 174.876 218.52 174.96 ;
    END
  END pkt_in_tdata[62]
  PIN pkt_in_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.592 174.876 218.616 174.96 ;
    END
  END pkt_in_tdata[63]
  PIN pkt_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.064 174.876 200.088 174.96 ;
    END
  END pkt_in_tdata[6]
  PIN pkt_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.184 174.876 209.208 174.96 ;
    END
  END pkt_in_tdata[7]
  PIN pkt_in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.648 174.876 207.672 174.96 ;
    END
  END pkt_in_tdata[8]
  PIN pkt_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.744 174.876 207.768 174.96 ;
    END
  END pkt_in_tdata[9]
  PIN pkt_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.368 174.876 214.392 174.96 ;
    END
  END pkt_in_tlast
  PIN pkt_in_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.728 174.876 205.752 174.96 ;
    END
  END pkt_in_tready
  PIN pkt_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.44 174.876 205.464 174.96 ;
    END
  END pkt_in_tvalid
  PIN pkt_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.432 174.876 222.456 174.96 ;
    END
  END pkt_out_tdata[0]
  PIN pkt_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.376 174.876 221.4 174.96 ;
    END
  END pkt_out_tdata[10]
  PIN pkt_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.088 174.876 221.112 174.96 ;
    END
  END pkt_out_tdata[11]
  PIN pkt_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.8 174.876 220.824 174.96 ;
    END
  END pkt_out_tdata[12]
  PIN pkt_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.184 174.876 221.208 174.96 ;
    END
  END pkt_out_tdata[13]
  PIN pkt_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.68 174.876 211.704 174.96 ;
    END
  END pkt_out_tdata[14]
  PIN pkt_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.776 174.876 211.8 174.96 ;
    END
  END pkt_out_tdata[15]
  PIN pkt_out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.352 174.876 212.376 174.96 ;
    END
  END pkt_out_tdata[16]
  PIN pkt_out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.968 174.876 211.992 174.96 ;
    END
  END pkt_out_tdata[17]
  PIN pkt_out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.872 174.876 211.896 174.96 ;
    END
  END pkt_out_tdata[18]
  PIN pkt_out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.448 174.876 212.472 174.96 ;
    END
  END pkt_out_tdata[19]
  PIN pkt_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.528 174.876 222.552 174.96 ;
    END
  END pkt_out_tdata[1]
  PIN pkt_out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.256 174.876 212.28 174.96 ;
    END
  END pkt_out_tdata[20]
  PIN pkt_out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.616 174.876 203.64 174.96 ;
    END
  END pkt_out_tdata[21]
  PIN pkt_out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.576 174.876 204.6 174.96 ;
    END
  END pkt_out_tdata[22]
  PIN pkt_out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.864 174.876 204.888 174.96 ;
    END
  END pkt_out_tdata[23]
  PIN pkt_out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.672 174.876 204.696 174.96 ;
    END
  END pkt_out_tdata[24]
  PIN pkt_out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.768 174.876 204.792 174.96 ;
    END
  END pkt_out_tdata[25]
  PIN pkt_out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.52 174.876 203.544 174.96 ;
    END
  END pkt_out_tdata[26]
  PIN pkt_out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.712 174.876 203.736 174.96 ;
    END
  END pkt_out_tdata[27]
  PIN pkt_out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.568 174.876 221.592 174.96 ;
    END
  END pkt_out_tdata[28]
  PIN pkt_out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.664 174.876 221.688 174.96 ;
    END
  END pkt_out_tdata[29]
  PIN pkt_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.24 174.876 222.264 174.96 ;
    END
  END pkt_out_tdata[2]
  PIN pkt_out_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.048 174.876 222.072 174.96 ;
    END
  END pkt_out_tdata[30]
  PIN pkt_out_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.856 174.876 221.88 174.96 ;
    END
  END pkt_out_tdata[31]
  PIN pkt_out_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.76 174.876 221.784 174.96 ;
    END
  END pkt_out_tdata[32]
  PIN pkt_out_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.336 174.876 222.36 174.96 ;
    END
  END pkt_out_tdata[33]
  PIN pkt_out_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.952 174.876 221.976 174.96 ;
    END
  END pkt_out_tdata[34]
  PIN pkt_out_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.512 174.876 196.536 174.96 ;
    END
  END pkt_out_tdata[35]
  PIN pkt_out_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.32 174.876 196.344 174.96 ;
    END
  END pkt_out_tdata[36]
  PIN pkt_out_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.84 174.876 195.864 174.96 ;
    END
  END pkt_out_tdata[37]
  PIN pkt_out_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.8 174.876 196.824 174.96 ;
    END
  END pkt_out_tdata[38]
  PIN pkt_out_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.416 174.876 196.44 174.96 ;
    END
  END pkt_out_tdata[39]
  PIN pkt_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.896 174.876 220.92 174.96 ;
    END
  END pkt_out_tdata[3]
  PIN pkt_out_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.032 174.876 196.056 174.96 ;
    END
  END pkt_out_tdata[40]
  PIN pkt_out_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.552 174.876 195.576 174.96 ;
    END
  END pkt_out_tdata[41]
  PIN pkt_out_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.36 174.876 195.384 174.96 ;
    END
  END pkt_out_tdata[42]
  PIN pkt_out_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.264 174.876 195.288 174.96 ;
    END
  END pkt_out_tdata[43]
  PIN pkt_out_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.936 174.876 195.96 174.96 ;
    END
  END pkt_out_tdata[44]
  PIN pkt_out_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.168 174.876 195.192 174.96 ;
    END
  END pkt_out_tdata[45]
  PIN pkt_out_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.456 174.876 195.48 174.96 ;
    END
  END pkt_out_tdata[46]
  PIN pkt_out_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.608 174.876 196.632 174.96 ;
    END
  END pkt_out_tdata[47]
  PIN pkt_out_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.128 174.876 196.152 174.96 ;
    END
  END pkt_out_tdata[48]
  PIN pkt_out_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.744 174.876 195.768 174.96 ;
    END
  END pkt_out_tdata[49]
  PIN pkt_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.28 174.876 221.304 174.96 ;
    END
  END pkt_out_tdata[4]
  PIN pkt_out_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.224 174.876 196.248 174.96 ;
    END
  END pkt_out_tdata[50]
  PIN pkt_out_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.704 174.876 196.728 174.96 ;
    END
  END pkt_out_tdata[51]
  PIN pkt_out_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.648 174.876 195.672 174.96 ;
    END
  END pkt_out_tdata[52]
  PIN pkt_out_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.64 174.876 212.664 174.96 ;
    END
  END pkt_out_tdata[53]
  PIN pkt_out_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.736 174.876 212.76 174.96 ;
    END
  END pkt_out_tdata[54]
  PIN pkt_out_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  212.544 174.876 212.568 174.96 ;
    END
  END pkt_out_tdata[55]
  PIN pkt_out_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.296 174.876 211.32 174.96 ;
    END
  END pkt_out_tdata[56]
  PIN pkt_out_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.2 174.876 211.224 174.96 ;
    END
  END pkt_out_tdata[57]
  PIN pkt_out_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.104 174.876 211.128 174.96 ;
    END
  END pkt_out_tdata[58]
  PIN pkt_out_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.416 174.876 208.44 174.96 ;
    END
  END pkt_out_tdata[59]
  PIN pkt_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.624 174.876 222.648 174.96 ;
    END
  END pkt_out_tdata[5]
  PIN pkt_out_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.512 174.876 208.536 174.96 ;
    END
  END pkt_out_tdata[60]
  PIN pkt_out_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.32 174.876 208.344 174.96 ;
    END
  END pkt_out_tdata[61]
  PIN pkt_out_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.224 174.876 208.248 174.96 ;
    END
  END pkt_out_tdata[62]
  PIN pkt_out_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.608 174.876 208.632 174.96 ;
    END
  END pkt_out_tdata[63]
  PIN pkt_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.144 174.876 222.168 174.96 ;
    END
  END pkt_out_tdata[6]
  PIN pkt_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.472 174.876 221.496 174.96 ;
    END
  END pkt_out_tdata[7]
  PIN pkt_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.704 174.876 220.728 174.96 ;
    END
  END pkt_out_tdata[8]
  PIN pkt_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.992 174.876 221.016 174.96 ;
    END
  END pkt_out_tdata[9]
  PIN pkt_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.592 174.876 206.616 174.96 ;
    END
  END pkt_out_tlast
  PIN pkt_out_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.784 174.876 206.808 174.96 ;
    END
  END pkt_out_tready
  PIN pkt_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.688 174.876 206.712 174.96 ;
    END
  END pkt_out_tvalid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 124.44 0.084 124.464 ;
    END
  END rst_core_n
  PIN rst_fab_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.984 174.876 190.008 174.96 ;
    END
  END rst_fab_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.064 0 80.088 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.872 0 19.896 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.968 0 19.992 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.064 0 20.088 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 0 20.184 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.256 0 20.28 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.352 0 20.376 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.448 0 20.472 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.544 0 20.568 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.64 0 20.664 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.736 0 20.76 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.832 0 20.856 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.928 0 20.952 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.392 0 79.416 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.488 0 79.512 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.584 0 79.608 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.68 0 79.704 0.084 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.968 0 79.992 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.672 0 72.696 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.768 0 72.792 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.864 0 72.888 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.96 0 72.984 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.248 0 73.272 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.056 0 73.08 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.44 0 73.464 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.632 0 73.656 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.728 0 73.752 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.92 0 73.944 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 0 74.136 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.208 0 74.232 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 0 74.328 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.4 0 74.424 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.592 0 74.616 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 0 74.52 0.084 ;
    END
  END scan_out[9]
  PIN smp_hf_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.664 0.084 104.688 ;
    END
  END smp_hf_strobe
  PIN smp_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.576 0.084 87.6 ;
    END
  END smp_tdata[0]
  PIN smp_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.208 0.084 89.232 ;
    END
  END smp_tdata[10]
  PIN smp_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.728 0.084 88.752 ;
    END
  END smp_tdata[11]
  PIN smp_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.632 0.084 88.656 ;
    END
  END smp_tdata[12]
  PIN smp_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.824 0.084 88.848 ;
    END
  END smp_tdata[13]
  PIN smp_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.536 0.084 88.56 ;
    END
  END smp_tdata[14]
  PIN smp_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.36 0.084 90.384 ;
    END
  END smp_tdata[15]
  PIN smp_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.552 0.084 90.576 ;
    END
  END smp_tdata[16]
  PIN smp_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.112 0.084 89.136 ;
    END
  END smp_tdata[17]
  PIN smp_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.592 0.084 89.616 ;
    END
  END smp_tdata[18]
  PIN smp_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.264 0.084 90.288 ;
    END
  END smp_tdata[19]
  PIN smp_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.96 0.084 87.984 ;
    END
  END smp_tdata[1]
  PIN smp_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.688 0.084 89.712 ;
    END
  END smp_tdata[20]
  PIN smp_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.976 0.084 90 ;
    END
  END smp_tdata[21]
  PIN smp_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.456 0.084 90.48 ;
    END
  END smp_tdata[22]
  PIN smp_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.072 0.084 90.096 ;
    END
  END smp_tdata[23]
  PIN smp_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.784 0.084 89.808 ;
    END
  END smp_tdata[24]
  PIN smp_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.648 0.084 90.672 ;
    END
  END smp_tdata[25]
  PIN smp_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.128 0.084 91.152 ;
    END
  END smp_tdata[26]
  PIN smp_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.84 0.084 90.864 ;
    END
  END smp_tdata[27]
  PIN smp_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.016 0.084 89.04 ;
    END
  END smp_tdata[28]
  PIN smp_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.304 0.084 89.328 ;
    END
  END smp_tdata[29]
  PIN smp_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.672 0.084 87.696 ;
    END
  END smp_tdata[2]
  PIN smp_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.88 0.084 89.904 ;
    END
  END smp_tdata[30]
  PIN smp_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.168 0.084 90.192 ;
    END
  END smp_tdata[31]
  PIN smp_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.496 0.084 89.52 ;
    END
  END smp_tdata[32]
  PIN smp_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.744 0.084 90.768 ;
    END
  END smp_tdata[33]
  PIN smp_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.936 0.084 90.96 ;
    END
  END smp_tdata[34]
  PIN smp_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.32 0.084 91.344 ;
    END
  END smp_tdata[35]
  PIN smp_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.224 0.084 91.248 ;
    END
  END smp_tdata[36]
  PIN smp_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.416 0.084 91.44 ;
    END
  END smp_tdata[37]
  PIN smp_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.512 0.084 91.536 ;
    END
  END smp_tdata[38]
  PIN smp_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.608 0.084 91.632 ;
    END
  END smp_tdata[39]
  PIN smp_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.864 0.084 87.888 ;
    END
  END smp_tdata[3]
  PIN smp_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.032 0.084 91.056 ;
    END
  END smp_tdata[40]
  PIN smp_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.704 0.084 91.728 ;
    END
  END smp_tdata[41]
  PIN smp_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.8 0.084 91.824 ;
    END
  END smp_tdata[42]
  PIN smp_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.896 0.084 91.92 ;
    END
  END smp_tdata[43]
  PIN smp_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.992 0.084 92.016 ;
    END
  END smp_tdata[44]
  PIN smp_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.088 0.084 92.112 ;
    END
  END smp_tdata[45]
  PIN smp_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.056 0.084 88.08 ;
    END
  END smp_tdata[46]
  PIN smp_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.768 0.084 87.792 ;
    END
  END smp_tdata[47]
  PIN smp_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.152 0.084 88.176 ;
    END
  END smp_tdata[4]
  PIN smp_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.248 0.084 88.272 ;
    END
  END smp_tdata[5]
  PIN smp_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.344 0.084 88.368 ;
    END
  END smp_tdata[6]
  PIN smp_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.92 0.084 88.944 ;
    END
  END smp_tdata[7]
  PIN smp_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.44 0.084 88.464 ;
    END
  END smp_tdata[8]
  PIN smp_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.4 0.084 89.424 ;
    END
  END smp_tdata[9]
  PIN smp_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.144 0.084 105.168 ;
    END
  END smp_tready
  PIN smp_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.856 0.084 104.88 ;
    END
  END smp_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  222.88 1.071 224.48 173.889 ;
        RECT  201.28 1.071 202.88 173.889 ;
        RECT  179.68 1.071 181.28 173.889 ;
        RECT  158.08 1.071 159.68 173.889 ;
        RECT  136.48 1.071 138.08 173.889 ;
        RECT  114.88 1.071 116.48 173.889 ;
        RECT  93.28 1.071 94.88 173.889 ;
        RECT  71.68 1.071 73.28 173.889 ;
        RECT  50.08 1.071 51.68 173.889 ;
        RECT  28.48 1.071 30.08 173.889 ;
        RECT  6.88 1.071 8.48 173.889 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  219.28 1.071 220.88 173.889 ;
        RECT  197.68 1.071 199.28 173.889 ;
        RECT  176.08 1.071 177.68 173.889 ;
        RECT  154.48 1.071 156.08 173.889 ;
        RECT  132.88 1.071 134.48 173.889 ;
        RECT  111.28 1.071 112.88 173.889 ;
        RECT  89.68 1.071 91.28 173.889 ;
        RECT  68.08 1.071 69.68 173.889 ;
        RECT  46.48 1.071 48.08 173.889 ;
        RECT  24.88 1.071 26.48 173.889 ;
        RECT  3.28 1.071 4.88 173.889 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 230.742 174.96 ;
    LAYER M2 ;
     RECT  0 0 230.742 174.96 ;
    LAYER M3 ;
     RECT  0 0 230.742 174.96 ;
    LAYER M4 ;
     RECT  0 0 230.742 174.96 ;
    LAYER M5 ;
     RECT  0 0 230.742 174.96 ;
    LAYER M6 ;
     RECT  0 0 230.742 174.96 ;
    LAYER M7 ;
     RECT  0 0 230.742 174.96 ;
    LAYER M8 ;
     RECT  0 0 230.742 174.96 ;
  END
END cse_top
END LIBRARY
