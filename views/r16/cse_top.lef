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
        RECT  200.448 174.876 200.472 174.96 ;
    END
  END clk_fab
  PIN pkt_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.016 174.876 206.04 174.96 ;
    END
  END pkt_in_tdata[0]
  PIN pkt_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.416 174.876 196.44 174.96 ;
    END
  END pkt_in_tdata[10]
  PIN pkt_in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.664 174.876 197.688 174.96 ;
    END
  END pkt_in_tdata[11]
  PIN pkt_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.912 174.876 198.936 174.96 ;
    END
  END pkt_in_tdata[12]
  PIN pkt_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.224 174.876 196.248 174.96 ;
    END
  END pkt_in_tdata[13]
  PIN pkt_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.44 174.876 193.464 174.96 ;
    END
  END pkt_in_tdata[14]
  PIN pkt_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.632 174.876 193.656 174.96 ;
    END
  END pkt_in_tdata[15]
  PIN pkt_in_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.536 174.876 193.56 174.96 ;
    END
  END pkt_in_tdata[16]
  PIN pkt_in_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.688 174.876 194.712 174.96 ;
    END
  END pkt_in_tdata[17]
  PIN pkt_in_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.344 174.876 193.368 174.96 ;
    END
  END pkt_in_tdata[18]
  PIN pkt_in_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.84 174.876 195.864 174.96 ;
    END
  END pkt_in_tdata[19]
  PIN pkt_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.96 174.876 204.984 174.96 ;
    END
  END pkt_in_tdata[1]
  PIN pkt_in_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.936 174.876 195.96 174.96 ;
    END
  END pkt_in_tdata[20]
  PIN pkt_in_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.832 174.876 200.856 174.96 ;
    END
  END pkt_in_tdata[21]
  PIN pkt_in_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.872 174.876 199.896 174.96 ;
    END
  END pkt_in_tdata[22]
  PIN pkt_in_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.048 174.876 198.072 174.96 ;
    END
  END pkt_in_tdata[23]
  PIN pkt_in_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.216 174.876 201.24 174.96 ;
    END
  END pkt_in_tdata[24]
  PIN pkt_in_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.008 174.876 199.032 174.96 ;
    END
  END pkt_in_tdata[25]
  PIN pkt_in_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.144 174.876 198.168 174.96 ;
    END
  END pkt_in_tdata[26]
  PIN pkt_in_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.928 174.876 200.952 174.96 ;
    END
  END pkt_in_tdata[27]
  PIN pkt_in_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.8 174.876 208.824 174.96 ;
    END
  END pkt_in_tdata[28]
  PIN pkt_in_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.488 174.876 211.512 174.96 ;
    END
  END pkt_in_tdata[29]
  PIN pkt_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.616 174.876 203.64 174.96 ;
    END
  END pkt_in_tdata[2]
  PIN pkt_in_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.664 174.876 209.688 174.96 ;
    END
  END pkt_in_tdata[30]
  PIN pkt_in_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.68 174.876 211.704 174.96 ;
    END
  END pkt_in_tdata[31]
  PIN pkt_in_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.24 174.876 210.264 174.96 ;
    END
  END pkt_in_tdata[32]
  PIN pkt_in_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.584 174.876 211.608 174.96 ;
    END
  END pkt_in_tdata[33]
  PIN pkt_in_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.896 174.876 208.92 174.96 ;
    END
  END pkt_in_tdata[34]
  PIN pkt_in_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.52 174.876 215.544 174.96 ;
    END
  END pkt_in_tdata[35]
  PIN pkt_in_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.712 174.876 215.736 174.96 ;
    END
  END pkt_in_tdata[36]
  PIN pkt_in_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.08 174.876 214.104 174.96 ;
    END
  END pkt_in_tdata[37]
  PIN pkt_in_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  214.176 174.876 214.2 174.96 ;
    END
  END pkt_in_tdata[38]
  PIN pkt_in_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  215.616 174.876 215.64 174.96 ;
    END
  END pkt_in_tdata[39]
  PIN pkt_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.808 174.876 203.832 174.96 ;
    END
  END pkt_in_tdata[3]
  PIN pkt_in_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.984 174.876 214.008 174.96 ;
    END
  END pkt_in_tdata[40]
  PIN pkt_in_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.768 174.876 204.792 174.96 ;
    END
  END pkt_in_tdata[41]
  PIN pkt_in_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.864 174.876 204.888 174.96 ;
    END
  END pkt_in_tdata[42]
  PIN pkt_in_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.824 174.876 205.848 174.96 ;
    END
  END pkt_in_tdata[43]
  PIN pkt_in_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.168 174.876 207.192 174.96 ;
    END
  END pkt_in_tdata[44]
  PIN pkt_in_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.072 174.876 207.096 174.96 ;
    END
  END pkt_in_tdata[45]
  PIN pkt_in_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.496 174.876 206.52 174.96 ;
    END
  END pkt_in_tdata[46]
  PIN pkt_in_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.288 174.876 216.312 174.96 ;
    END
  END pkt_in_tdata[47]
  PIN pkt_in_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.112 174.876 218.136 174.96 ;
    END
  END pkt_in_tdata[48]
  PIN pkt_in_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.096 174.876 216.12 174.96 ;
    END
  END pkt_in_tdata[49]
  PIN pkt_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.712 174.876 203.736 174.96 ;
    END
  END pkt_in_tdata[4]
  PIN pkt_in_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  216.192 174.876 216.216 174.96 ;
    END
  END pkt_in_tdata[50]
  PIN pkt_in_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.304 174.876 218.328 174.96 ;
    END
  END pkt_in_tdata[51]
  PIN pkt_in_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.016 174.876 218.04 174.96 ;
    END
  END pkt_in_tdata[52]
  PIN pkt_in_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.728 174.876 217.752 174.96 ;
    END
  END pkt_in_tdata[53]
  PIN pkt_in_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  218.976 174.876 219 174.96 ;
    END
  END pkt_in_tdata[54]
  PIN pkt_in_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.264 174.876 219.288 174.96 ;
    END
  END pkt_in_tdata[55]
  PIN pkt_in_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.168 174.876 219.192 174.96 ;
    END
  END pkt_in_tdata[56]
  PIN pkt_in_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  219.456 174.876 219.48 174.96 ;
    END
  END pkt_in_tdata[57]
  PIN pkt_in_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  217.632 174.876 217.656 174.96 ;
    END
  END pkt_in_tdata[58]
  PIN pkt_in_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.312 174.876 213.336 174.96 ;
    END
  END pkt_in_tdata[59]
  PIN pkt_in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.208 174.876 206.232 174.96 ;
    END
  END pkt_in_tdata[5]
  PIN pkt_in_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.408 174.876 213.432 174.96 ;
    END
  END pkt_in_tdata[60]
  PIN pkt_in_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  213.216 174.876 213.24 174.96 ;
    END
  END pkt_in_tdata[61]
  PIN pkt_in_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.872 174.876 211.896 174.96 ;
    END
  END pkt_in_tdata[62]
  PIN pkt_in_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  211.776 174.876 211.8 174.96 ;
    END
  END pkt_in_tdata[63]
  PIN pkt_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.112 174.876 206.136 174.96 ;
    END
  END pkt_in_tdata[6]
  PIN pkt_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.104 174.876 199.128 174.96 ;
    END
  END pkt_in_tdata[7]
  PIN pkt_in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.128 174.876 196.152 174.96 ;
    END
  END pkt_in_tdata[8]
  PIN pkt_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.296 174.876 199.32 174.96 ;
    END
  END pkt_in_tdata[9]
  PIN pkt_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.224 174.876 208.248 174.96 ;
    END
  END pkt_in_tlast
  PIN pkt_in_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.32 174.876 196.344 174.96 ;
    END
  END pkt_in_tready
  PIN pkt_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.032 174.876 196.056 174.96 ;
    END
  END pkt_in_tvalid
  PIN pkt_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.56 174.876 202.584 174.96 ;
    END
  END pkt_out_tdata[0]
  PIN pkt_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.992 174.876 221.016 174.96 ;
    END
  END pkt_out_tdata[10]
  PIN pkt_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.184 174.876 221.208 174.96 ;
    END
  END pkt_out_tdata[11]
  PIN pkt_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.376 174.876 221.4 174.96 ;
    END
  END pkt_out_tdata[12]
  PIN pkt_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.472 174.876 221.496 174.96 ;
    END
  END pkt_out_tdata[13]
  PIN pkt_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.912 174.876 222.936 174.96 ;
    END
  END pkt_out_tdata[14]
  PIN pkt_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.104 174.876 223.128 174.96 ;
    END
  END pkt_out_tdata[15]
  PIN pkt_out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.816 174.876 222.84 174.96 ;
    END
  END pkt_out_tdata[16]
  PIN pkt_out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.72 174.876 222.744 174.96 ;
    END
  END pkt_out_tdata[17]
  PIN pkt_out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.296 174.876 223.32 174.96 ;
    END
  END pkt_out_tdata[18]
  PIN pkt_out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.2 174.876 223.224 174.96 ;
    END
  END pkt_out_tdata[19]
  PIN pkt_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.464 174.876 202.488 174.96 ;
    END
  END pkt_out_tdata[1]
  PIN pkt_out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  223.008 174.876 223.032 174.96 ;
    END
  END pkt_out_tdata[20]
  PIN pkt_out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.8 174.876 220.824 174.96 ;
    END
  END pkt_out_tdata[21]
  PIN pkt_out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.664 174.876 221.688 174.96 ;
    END
  END pkt_out_tdata[22]
  PIN pkt_out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.896 174.876 220.92 174.96 ;
    END
  END pkt_out_tdata[23]
  PIN pkt_out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.24 174.876 222.264 174.96 ;
    END
  END pkt_out_tdata[24]
  PIN pkt_out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.952 174.876 221.976 174.96 ;
    END
  END pkt_out_tdata[25]
  PIN pkt_out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.856 174.876 221.88 174.96 ;
    END
  END pkt_out_tdata[26]
  PIN pkt_out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  220.704 174.876 220.728 174.96 ;
    END
  END pkt_out_tdata[27]
  PIN pkt_out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.432 174.876 222.456 174.96 ;
    END
  END pkt_out_tdata[28]
  PIN pkt_out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.144 174.876 222.168 174.96 ;
    END
  END pkt_out_tdata[29]
  PIN pkt_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.176 174.876 202.2 174.96 ;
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
        RECT  222.528 174.876 222.552 174.96 ;
    END
  END pkt_out_tdata[31]
  PIN pkt_out_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  222.624 174.876 222.648 174.96 ;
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
        RECT  221.76 174.876 221.784 174.96 ;
    END
  END pkt_out_tdata[34]
  PIN pkt_out_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.6 174.876 201.624 174.96 ;
    END
  END pkt_out_tdata[35]
  PIN pkt_out_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.984 174.876 202.008 174.96 ;
    END
  END pkt_out_tdata[36]
  PIN pkt_out_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.792 174.876 201.816 174.96 ;
    END
  END pkt_out_tdata[37]
  PIN pkt_out_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.696 174.876 201.72 174.96 ;
    END
  END pkt_out_tdata[38]
  PIN pkt_out_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.08 174.876 202.104 174.96 ;
    END
  END pkt_out_tdata[39]
  PIN pkt_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.888 174.876 201.912 174.96 ;
    END
  END pkt_out_tdata[3]
  PIN pkt_out_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.272 174.876 202.296 174.96 ;
    END
  END pkt_out_tdata[40]
  PIN pkt_out_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.856 174.876 209.88 174.96 ;
    END
  END pkt_out_tdata[41]
  PIN pkt_out_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.048 174.876 210.072 174.96 ;
    END
  END pkt_out_tdata[42]
  PIN pkt_out_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.952 174.876 209.976 174.96 ;
    END
  END pkt_out_tdata[43]
  PIN pkt_out_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.76 174.876 209.784 174.96 ;
    END
  END pkt_out_tdata[44]
  PIN pkt_out_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.528 174.876 210.552 174.96 ;
    END
  END pkt_out_tdata[45]
  PIN pkt_out_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.144 174.876 210.168 174.96 ;
    END
  END pkt_out_tdata[46]
  PIN pkt_out_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.912 174.876 210.936 174.96 ;
    END
  END pkt_out_tdata[47]
  PIN pkt_out_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.336 174.876 210.36 174.96 ;
    END
  END pkt_out_tdata[48]
  PIN pkt_out_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.624 174.876 210.648 174.96 ;
    END
  END pkt_out_tdata[49]
  PIN pkt_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.656 174.876 202.68 174.96 ;
    END
  END pkt_out_tdata[4]
  PIN pkt_out_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.816 174.876 210.84 174.96 ;
    END
  END pkt_out_tdata[50]
  PIN pkt_out_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.432 174.876 210.456 174.96 ;
    END
  END pkt_out_tdata[51]
  PIN pkt_out_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  210.72 174.876 210.744 174.96 ;
    END
  END pkt_out_tdata[52]
  PIN pkt_out_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.48 174.876 204.504 174.96 ;
    END
  END pkt_out_tdata[53]
  PIN pkt_out_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.384 174.876 204.408 174.96 ;
    END
  END pkt_out_tdata[54]
  PIN pkt_out_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.288 174.876 204.312 174.96 ;
    END
  END pkt_out_tdata[55]
  PIN pkt_out_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.04 174.876 203.064 174.96 ;
    END
  END pkt_out_tdata[56]
  PIN pkt_out_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.752 174.876 202.776 174.96 ;
    END
  END pkt_out_tdata[57]
  PIN pkt_out_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.848 174.876 202.872 174.96 ;
    END
  END pkt_out_tdata[58]
  PIN pkt_out_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.392 174.876 199.416 174.96 ;
    END
  END pkt_out_tdata[59]
  PIN pkt_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.944 174.876 202.968 174.96 ;
    END
  END pkt_out_tdata[5]
  PIN pkt_out_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.584 174.876 199.608 174.96 ;
    END
  END pkt_out_tdata[60]
  PIN pkt_out_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.68 174.876 199.704 174.96 ;
    END
  END pkt_out_tdata[61]
  PIN pkt_out_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.488 174.876 199.512 174.96 ;
    END
  END pkt_out_tdata[62]
  PIN pkt_out_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.776 174.876 199.8 174.96 ;
    END
  END pkt_out_tdata[63]
  PIN pkt_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  202.368 174.876 202.392 174.96 ;
    END
  END pkt_out_tdata[6]
  PIN pkt_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.28 174.876 221.304 174.96 ;
    END
  END pkt_out_tdata[7]
  PIN pkt_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.088 174.876 221.112 174.96 ;
    END
  END pkt_out_tdata[8]
  PIN pkt_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  221.568 174.876 221.592 174.96 ;
    END
  END pkt_out_tdata[9]
  PIN pkt_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.472 174.876 197.496 174.96 ;
    END
  END pkt_out_tlast
  PIN pkt_out_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.336 174.876 198.36 174.96 ;
    END
  END pkt_out_tready
  PIN pkt_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.24 174.876 198.264 174.96 ;
    END
  END pkt_out_tvalid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.48 0.084 111.504 ;
    END
  END rst_core_n
  PIN rst_fab_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.64 174.876 188.664 174.96 ;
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
        RECT  72.864 0 72.888 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.056 0 73.08 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.96 0 72.984 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.152 0 73.176 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.344 0 73.368 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.632 0 73.656 0.084 ;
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
        RECT  73.824 0 73.848 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.92 0 73.944 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.112 0 74.136 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 0 74.328 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.592 0 74.616 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.496 0 74.52 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.688 0 74.712 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.784 0 74.808 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.88 0 74.904 0.084 ;
    END
  END scan_out[9]
  PIN smp_hf_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.528 0.084 105.552 ;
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
        RECT  0 88.92 0.084 88.944 ;
    END
  END smp_tdata[10]
  PIN smp_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.536 0.084 88.56 ;
    END
  END smp_tdata[11]
  PIN smp_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.824 0.084 88.848 ;
    END
  END smp_tdata[12]
  PIN smp_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.728 0.084 88.752 ;
    END
  END smp_tdata[13]
  PIN smp_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.264 0.084 90.288 ;
    END
  END smp_tdata[14]
  PIN smp_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.496 0.084 89.52 ;
    END
  END smp_tdata[15]
  PIN smp_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.592 0.084 89.616 ;
    END
  END smp_tdata[16]
  PIN smp_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.688 0.084 89.712 ;
    END
  END smp_tdata[17]
  PIN smp_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.744 0.084 90.768 ;
    END
  END smp_tdata[18]
  PIN smp_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.784 0.084 89.808 ;
    END
  END smp_tdata[19]
  PIN smp_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.672 0.084 87.696 ;
    END
  END smp_tdata[1]
  PIN smp_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.4 0.084 89.424 ;
    END
  END smp_tdata[20]
  PIN smp_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.88 0.084 89.904 ;
    END
  END smp_tdata[21]
  PIN smp_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.976 0.084 90 ;
    END
  END smp_tdata[22]
  PIN smp_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.208 0.084 89.232 ;
    END
  END smp_tdata[23]
  PIN smp_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.936 0.084 90.96 ;
    END
  END smp_tdata[24]
  PIN smp_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.032 0.084 91.056 ;
    END
  END smp_tdata[25]
  PIN smp_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.84 0.084 90.864 ;
    END
  END smp_tdata[26]
  PIN smp_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.168 0.084 90.192 ;
    END
  END smp_tdata[27]
  PIN smp_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.456 0.084 90.48 ;
    END
  END smp_tdata[28]
  PIN smp_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.632 0.084 88.656 ;
    END
  END smp_tdata[29]
  PIN smp_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.96 0.084 87.984 ;
    END
  END smp_tdata[2]
  PIN smp_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.304 0.084 89.328 ;
    END
  END smp_tdata[30]
  PIN smp_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.072 0.084 90.096 ;
    END
  END smp_tdata[31]
  PIN smp_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.552 0.084 90.576 ;
    END
  END smp_tdata[32]
  PIN smp_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.648 0.084 90.672 ;
    END
  END smp_tdata[33]
  PIN smp_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.36 0.084 90.384 ;
    END
  END smp_tdata[34]
  PIN smp_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.128 0.084 91.152 ;
    END
  END smp_tdata[35]
  PIN smp_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.32 0.084 91.344 ;
    END
  END smp_tdata[36]
  PIN smp_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.224 0.084 91.248 ;
    END
  END smp_tdata[37]
  PIN smp_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.416 0.084 91.44 ;
    END
  END smp_tdata[38]
  PIN smp_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.512 0.084 91.536 ;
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
        RECT  0 91.608 0.084 91.632 ;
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
        RECT  0 88.152 0.084 88.176 ;
    END
  END smp_tdata[47]
  PIN smp_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.248 0.084 88.272 ;
    END
  END smp_tdata[4]
  PIN smp_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.768 0.084 87.792 ;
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
        RECT  0 89.112 0.084 89.136 ;
    END
  END smp_tdata[7]
  PIN smp_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.016 0.084 89.04 ;
    END
  END smp_tdata[8]
  PIN smp_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.44 0.084 88.464 ;
    END
  END smp_tdata[9]
  PIN smp_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.088 0.084 104.112 ;
    END
  END smp_tready
  PIN smp_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.28 0.084 104.304 ;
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
