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
  SIZE 215.244 BY 162 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.96 0.084 111.984 ;
    END
  END clk_core
  PIN clk_fab
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  188.64 161.916 188.664 162 ;
    END
  END clk_fab
  PIN pkt_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.472 161.916 137.496 162 ;
    END
  END pkt_in_tdata[0]
  PIN pkt_in_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.664 161.916 137.688 162 ;
    END
  END pkt_in_tdata[10]
  PIN pkt_in_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.704 161.916 136.728 162 ;
    END
  END pkt_in_tdata[11]
  PIN pkt_in_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.072 161.916 135.096 162 ;
    END
  END pkt_in_tdata[12]
  PIN pkt_in_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.648 161.916 135.672 162 ;
    END
  END pkt_in_tdata[13]
  PIN pkt_in_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.32 161.916 136.344 162 ;
    END
  END pkt_in_tdata[14]
  PIN pkt_in_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.304 161.916 134.328 162 ;
    END
  END pkt_in_tdata[15]
  PIN pkt_in_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.112 161.916 134.136 162 ;
    END
  END pkt_in_tdata[16]
  PIN pkt_in_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.416 161.916 136.44 162 ;
    END
  END pkt_in_tdata[17]
  PIN pkt_in_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.4 161.916 134.424 162 ;
    END
  END pkt_in_tdata[18]
  PIN pkt_in_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.224 161.916 136.248 162 ;
    END
  END pkt_in_tdata[19]
  PIN pkt_in_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 161.916 137.592 162 ;
    END
  END pkt_in_tdata[1]
  PIN pkt_in_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.592 161.916 134.616 162 ;
    END
  END pkt_in_tdata[20]
  PIN pkt_in_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.352 161.916 140.376 162 ;
    END
  END pkt_in_tdata[21]
  PIN pkt_in_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.72 161.916 138.744 162 ;
    END
  END pkt_in_tdata[22]
  PIN pkt_in_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.816 161.916 138.84 162 ;
    END
  END pkt_in_tdata[23]
  PIN pkt_in_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.448 161.916 140.472 162 ;
    END
  END pkt_in_tdata[24]
  PIN pkt_in_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.544 161.916 140.568 162 ;
    END
  END pkt_in_tdata[25]
  PIN pkt_in_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.256 161.916 140.28 162 ;
    END
  END pkt_in_tdata[26]
  PIN pkt_in_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.624 161.916 138.648 162 ;
    END
  END pkt_in_tdata[27]
  PIN pkt_in_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.848 161.916 142.872 162 ;
    END
  END pkt_in_tdata[28]
  PIN pkt_in_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.464 161.916 142.488 162 ;
    END
  END pkt_in_tdata[29]
  PIN pkt_in_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.008 161.916 139.032 162 ;
    END
  END pkt_in_tdata[2]
  PIN pkt_in_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.312 161.916 141.336 162 ;
    END
  END pkt_in_tdata[30]
  PIN pkt_in_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.216 161.916 141.24 162 ;
    END
  END pkt_in_tdata[31]
  PIN pkt_in_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.408 161.916 141.432 162 ;
    END
  END pkt_in_tdata[32]
  PIN pkt_in_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.944 161.916 142.968 162 ;
    END
  END pkt_in_tdata[33]
  PIN pkt_in_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.04 161.916 143.064 162 ;
    END
  END pkt_in_tdata[34]
  PIN pkt_in_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.016 161.916 146.04 162 ;
    END
  END pkt_in_tdata[35]
  PIN pkt_in_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.44 161.916 145.464 162 ;
    END
  END pkt_in_tdata[36]
  PIN pkt_in_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 161.916 144.984 162 ;
    END
  END pkt_in_tdata[37]
  PIN pkt_in_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.768 161.916 144.792 162 ;
    END
  END pkt_in_tdata[38]
  PIN pkt_in_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.92 161.916 145.944 162 ;
    END
  END pkt_in_tdata[39]
  PIN pkt_in_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 161.916 137.784 162 ;
    END
  END pkt_in_tdata[3]
  PIN pkt_in_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.864 161.916 144.888 162 ;
    END
  END pkt_in_tdata[40]
  PIN pkt_in_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.208 161.916 134.232 162 ;
    END
  END pkt_in_tdata[41]
  PIN pkt_in_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.92 161.916 133.944 162 ;
    END
  END pkt_in_tdata[42]
  PIN pkt_in_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.688 161.916 134.712 162 ;
    END
  END pkt_in_tdata[43]
  PIN pkt_in_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.016 161.916 134.04 162 ;
    END
  END pkt_in_tdata[44]
  PIN pkt_in_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.744 161.916 135.768 162 ;
    END
  END pkt_in_tdata[45]
  PIN pkt_in_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.84 161.916 135.864 162 ;
    END
  END pkt_in_tdata[46]
  PIN pkt_in_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.456 161.916 147.48 162 ;
    END
  END pkt_in_tdata[47]
  PIN pkt_in_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.552 161.916 147.576 162 ;
    END
  END pkt_in_tdata[48]
  PIN pkt_in_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.896 161.916 148.92 162 ;
    END
  END pkt_in_tdata[49]
  PIN pkt_in_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.104 161.916 139.128 162 ;
    END
  END pkt_in_tdata[4]
  PIN pkt_in_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.992 161.916 149.016 162 ;
    END
  END pkt_in_tdata[50]
  PIN pkt_in_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.744 161.916 147.768 162 ;
    END
  END pkt_in_tdata[51]
  PIN pkt_in_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.8 161.916 148.824 162 ;
    END
  END pkt_in_tdata[52]
  PIN pkt_in_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.032 161.916 148.056 162 ;
    END
  END pkt_in_tdata[53]
  PIN pkt_in_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.4 161.916 146.424 162 ;
    END
  END pkt_in_tdata[54]
  PIN pkt_in_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.224 161.916 148.248 162 ;
    END
  END pkt_in_tdata[55]
  PIN pkt_in_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.592 161.916 146.616 162 ;
    END
  END pkt_in_tdata[56]
  PIN pkt_in_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.784 161.916 146.808 162 ;
    END
  END pkt_in_tdata[57]
  PIN pkt_in_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.128 161.916 148.152 162 ;
    END
  END pkt_in_tdata[58]
  PIN pkt_in_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.56 161.916 142.584 162 ;
    END
  END pkt_in_tdata[59]
  PIN pkt_in_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.296 161.916 139.32 162 ;
    END
  END pkt_in_tdata[5]
  PIN pkt_in_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.192 161.916 144.216 162 ;
    END
  END pkt_in_tdata[60]
  PIN pkt_in_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 161.916 144.312 162 ;
    END
  END pkt_in_tdata[61]
  PIN pkt_in_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 161.916 142.68 162 ;
    END
  END pkt_in_tdata[62]
  PIN pkt_in_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.752 161.916 142.776 162 ;
    END
  END pkt_in_tdata[63]
  PIN pkt_in_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.2 161.916 139.224 162 ;
    END
  END pkt_in_tdata[6]
  PIN pkt_in_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.048 161.916 138.072 162 ;
    END
  END pkt_in_tdata[7]
  PIN pkt_in_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.088 161.916 137.112 162 ;
    END
  END pkt_in_tdata[8]
  PIN pkt_in_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.168 161.916 135.192 162 ;
    END
  END pkt_in_tdata[9]
  PIN pkt_in_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.296 161.916 151.32 162 ;
    END
  END pkt_in_tlast
  PIN pkt_in_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.04 161.916 191.064 162 ;
    END
  END pkt_in_tready
  PIN pkt_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.752 161.916 190.776 162 ;
    END
  END pkt_in_tvalid
  PIN pkt_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.456 161.916 195.48 162 ;
    END
  END pkt_out_tdata[0]
  PIN pkt_out_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.168 161.916 207.192 162 ;
    END
  END pkt_out_tdata[10]
  PIN pkt_out_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.552 161.916 207.576 162 ;
    END
  END pkt_out_tdata[11]
  PIN pkt_out_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.84 161.916 207.864 162 ;
    END
  END pkt_out_tdata[12]
  PIN pkt_out_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.88 161.916 206.904 162 ;
    END
  END pkt_out_tdata[13]
  PIN pkt_out_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.912 161.916 198.936 162 ;
    END
  END pkt_out_tdata[14]
  PIN pkt_out_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.104 161.916 199.128 162 ;
    END
  END pkt_out_tdata[15]
  PIN pkt_out_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.776 161.916 199.8 162 ;
    END
  END pkt_out_tdata[16]
  PIN pkt_out_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.256 161.916 200.28 162 ;
    END
  END pkt_out_tdata[17]
  PIN pkt_out_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.352 161.916 200.376 162 ;
    END
  END pkt_out_tdata[18]
  PIN pkt_out_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  200.448 161.916 200.472 162 ;
    END
  END pkt_out_tdata[19]
  PIN pkt_out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.36 161.916 195.384 162 ;
    END
  END pkt_out_tdata[1]
  PIN pkt_out_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.296 161.916 199.32 162 ;
    END
  END pkt_out_tdata[20]
  PIN pkt_out_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.768 161.916 204.792 162 ;
    END
  END pkt_out_tdata[21]
  PIN pkt_out_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.288 161.916 204.312 162 ;
    END
  END pkt_out_tdata[22]
  PIN pkt_out_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.864 161.916 204.888 162 ;
    END
  END pkt_out_tdata[23]
  PIN pkt_out_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.616 161.916 203.64 162 ;
    END
  END pkt_out_tdata[24]
  PIN pkt_out_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.712 161.916 203.736 162 ;
    END
  END pkt_out_tdata[25]
  PIN pkt_out_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  203.808 161.916 203.832 162 ;
    END
  END pkt_out_tdata[26]
  PIN pkt_out_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  204.96 161.916 204.984 162 ;
    END
  END pkt_out_tdata[27]
  PIN pkt_out_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.472 161.916 209.496 162 ;
    END
  END pkt_out_tdata[28]
  PIN pkt_out_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.896 161.916 208.92 162 ;
    END
  END pkt_out_tdata[29]
  PIN pkt_out_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.264 161.916 195.288 162 ;
    END
  END pkt_out_tdata[2]
  PIN pkt_out_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.376 161.916 209.4 162 ;
    END
  END pkt_out_tdata[30]
  PIN pkt_out_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.992 161.916 209.016 162 ;
    END
  END pkt_out_tdata[31]
  PIN pkt_out_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.568 161.916 209.592 162 ;
    END
  END pkt_out_tdata[32]
  PIN pkt_out_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.704 161.916 208.728 162 ;
    END
  END pkt_out_tdata[33]
  PIN pkt_out_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.28 161.916 209.304 162 ;
    END
  END pkt_out_tdata[34]
  PIN pkt_out_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.528 161.916 198.552 162 ;
    END
  END pkt_out_tdata[35]
  PIN pkt_out_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.72 161.916 198.744 162 ;
    END
  END pkt_out_tdata[36]
  PIN pkt_out_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.432 161.916 198.456 162 ;
    END
  END pkt_out_tdata[37]
  PIN pkt_out_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.816 161.916 198.84 162 ;
    END
  END pkt_out_tdata[38]
  PIN pkt_out_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.624 161.916 198.648 162 ;
    END
  END pkt_out_tdata[39]
  PIN pkt_out_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.744 161.916 195.768 162 ;
    END
  END pkt_out_tdata[3]
  PIN pkt_out_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.008 161.916 199.032 162 ;
    END
  END pkt_out_tdata[40]
  PIN pkt_out_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.8 161.916 208.824 162 ;
    END
  END pkt_out_tdata[41]
  PIN pkt_out_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.224 161.916 208.248 162 ;
    END
  END pkt_out_tdata[42]
  PIN pkt_out_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.416 161.916 208.44 162 ;
    END
  END pkt_out_tdata[43]
  PIN pkt_out_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.512 161.916 208.536 162 ;
    END
  END pkt_out_tdata[44]
  PIN pkt_out_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.936 161.916 207.96 162 ;
    END
  END pkt_out_tdata[45]
  PIN pkt_out_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.032 161.916 208.056 162 ;
    END
  END pkt_out_tdata[46]
  PIN pkt_out_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.744 161.916 207.768 162 ;
    END
  END pkt_out_tdata[47]
  PIN pkt_out_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.456 161.916 207.48 162 ;
    END
  END pkt_out_tdata[48]
  PIN pkt_out_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.32 161.916 208.344 162 ;
    END
  END pkt_out_tdata[49]
  PIN pkt_out_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.648 161.916 195.672 162 ;
    END
  END pkt_out_tdata[4]
  PIN pkt_out_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.128 161.916 208.152 162 ;
    END
  END pkt_out_tdata[50]
  PIN pkt_out_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.648 161.916 207.672 162 ;
    END
  END pkt_out_tdata[51]
  PIN pkt_out_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.608 161.916 208.632 162 ;
    END
  END pkt_out_tdata[52]
  PIN pkt_out_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.6 161.916 201.624 162 ;
    END
  END pkt_out_tdata[53]
  PIN pkt_out_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.696 161.916 201.72 162 ;
    END
  END pkt_out_tdata[54]
  PIN pkt_out_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.504 161.916 201.528 162 ;
    END
  END pkt_out_tdata[55]
  PIN pkt_out_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.2 161.916 199.224 162 ;
    END
  END pkt_out_tdata[56]
  PIN pkt_out_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.392 161.916 199.416 162 ;
    END
  END pkt_out_tdata[57]
  PIN pkt_out_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.488 161.916 199.512 162 ;
    END
  END pkt_out_tdata[58]
  PIN pkt_out_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.416 161.916 196.44 162 ;
    END
  END pkt_out_tdata[59]
  PIN pkt_out_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.552 161.916 195.576 162 ;
    END
  END pkt_out_tdata[5]
  PIN pkt_out_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.8 161.916 196.824 162 ;
    END
  END pkt_out_tdata[60]
  PIN pkt_out_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.704 161.916 196.728 162 ;
    END
  END pkt_out_tdata[61]
  PIN pkt_out_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.32 161.916 196.344 162 ;
    END
  END pkt_out_tdata[62]
  PIN pkt_out_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.896 161.916 196.92 162 ;
    END
  END pkt_out_tdata[63]
  PIN pkt_out_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.84 161.916 195.864 162 ;
    END
  END pkt_out_tdata[6]
  PIN pkt_out_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  206.976 161.916 207 162 ;
    END
  END pkt_out_tdata[7]
  PIN pkt_out_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.36 161.916 207.384 162 ;
    END
  END pkt_out_tdata[8]
  PIN pkt_out_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.264 161.916 207.288 162 ;
    END
  END pkt_out_tdata[9]
  PIN pkt_out_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.304 161.916 194.328 162 ;
    END
  END pkt_out_tlast
  PIN pkt_out_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.208 161.916 194.232 162 ;
    END
  END pkt_out_tready
  PIN pkt_out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  194.112 161.916 194.136 162 ;
    END
  END pkt_out_tvalid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.056 0.084 112.08 ;
    END
  END rst_core_n
  PIN rst_fab_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.6 161.916 189.624 162 ;
    END
  END rst_fab_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.608 0 64.632 0.084 ;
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
        RECT  64.128 0 64.152 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.224 0 64.248 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.32 0 64.344 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 0 64.44 0.084 ;
    END
  END scan_in[9]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.512 0 64.536 0.084 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.2 0 55.224 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.296 0 55.32 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 0 55.416 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.488 0 55.512 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.584 0 55.608 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.776 0 55.8 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.968 0 55.992 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.064 0 56.088 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.256 0 56.28 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.448 0 56.472 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.64 0 56.664 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.736 0 56.76 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.928 0 56.952 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.024 0 57.048 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 0 57.144 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 0 57.24 0.084 ;
    END
  END scan_out[9]
  PIN smp_hf_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.576 0.084 87.6 ;
    END
  END smp_hf_strobe
  PIN smp_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.672 0.084 87.696 ;
    END
  END smp_tdata[0]
  PIN smp_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.96 0.084 87.984 ;
    END
  END smp_tdata[10]
  PIN smp_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.632 0.084 88.656 ;
    END
  END smp_tdata[11]
  PIN smp_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.864 0.084 87.888 ;
    END
  END smp_tdata[12]
  PIN smp_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.344 0.084 88.368 ;
    END
  END smp_tdata[13]
  PIN smp_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.4 0.084 89.424 ;
    END
  END smp_tdata[14]
  PIN smp_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.784 0.084 89.808 ;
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
        RECT  0 89.304 0.084 89.328 ;
    END
  END smp_tdata[18]
  PIN smp_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.208 0.084 89.232 ;
    END
  END smp_tdata[19]
  PIN smp_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.056 0.084 88.08 ;
    END
  END smp_tdata[1]
  PIN smp_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.496 0.084 89.52 ;
    END
  END smp_tdata[20]
  PIN smp_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.36 0.084 90.384 ;
    END
  END smp_tdata[21]
  PIN smp_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.264 0.084 90.288 ;
    END
  END smp_tdata[22]
  PIN smp_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.976 0.084 90 ;
    END
  END smp_tdata[23]
  PIN smp_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.88 0.084 89.904 ;
    END
  END smp_tdata[24]
  PIN smp_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.32 0.084 91.344 ;
    END
  END smp_tdata[25]
  PIN smp_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.608 0.084 91.632 ;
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
        RECT  0 91.512 0.084 91.536 ;
    END
  END smp_tdata[28]
  PIN smp_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.168 0.084 90.192 ;
    END
  END smp_tdata[29]
  PIN smp_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.248 0.084 88.272 ;
    END
  END smp_tdata[2]
  PIN smp_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.704 0.084 91.728 ;
    END
  END smp_tdata[30]
  PIN smp_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.8 0.084 91.824 ;
    END
  END smp_tdata[31]
  PIN smp_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.072 0.084 90.096 ;
    END
  END smp_tdata[32]
  PIN smp_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.456 0.084 90.48 ;
    END
  END smp_tdata[33]
  PIN smp_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.648 0.084 90.672 ;
    END
  END smp_tdata[34]
  PIN smp_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.552 0.084 90.576 ;
    END
  END smp_tdata[35]
  PIN smp_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.128 0.084 91.152 ;
    END
  END smp_tdata[36]
  PIN smp_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.936 0.084 90.96 ;
    END
  END smp_tdata[37]
  PIN smp_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.744 0.084 90.768 ;
    END
  END smp_tdata[38]
  PIN smp_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.224 0.084 91.248 ;
    END
  END smp_tdata[39]
  PIN smp_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.536 0.084 88.56 ;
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
        RECT  0 91.416 0.084 91.44 ;
    END
  END smp_tdata[41]
  PIN smp_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.088 0.084 92.112 ;
    END
  END smp_tdata[42]
  PIN smp_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.184 0.084 92.208 ;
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
        RECT  0 91.896 0.084 91.92 ;
    END
  END smp_tdata[45]
  PIN smp_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.768 0.084 87.792 ;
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
        RECT  0 88.728 0.084 88.752 ;
    END
  END smp_tdata[4]
  PIN smp_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.112 0.084 89.136 ;
    END
  END smp_tdata[5]
  PIN smp_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.016 0.084 89.04 ;
    END
  END smp_tdata[6]
  PIN smp_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.44 0.084 88.464 ;
    END
  END smp_tdata[7]
  PIN smp_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.92 0.084 88.944 ;
    END
  END smp_tdata[8]
  PIN smp_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.824 0.084 88.848 ;
    END
  END smp_tdata[9]
  PIN smp_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.16 0.084 95.184 ;
    END
  END smp_tready
  PIN smp_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.392 0.084 94.416 ;
    END
  END smp_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  201.28 1.071 202.88 160.929 ;
        RECT  179.68 1.071 181.28 160.929 ;
        RECT  158.08 1.071 159.68 160.929 ;
        RECT  136.48 1.071 138.08 160.929 ;
        RECT  114.88 1.071 116.48 160.929 ;
        RECT  93.28 1.071 94.88 160.929 ;
        RECT  71.68 1.071 73.28 160.929 ;
        RECT  50.08 1.071 51.68 160.929 ;
        RECT  28.48 1.071 30.08 160.929 ;
        RECT  6.88 1.071 8.48 160.929 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  197.68 1.071 199.28 160.929 ;
        RECT  176.08 1.071 177.68 160.929 ;
        RECT  154.48 1.071 156.08 160.929 ;
        RECT  132.88 1.071 134.48 160.929 ;
        RECT  111.28 1.071 112.88 160.929 ;
        RECT  89.68 1.071 91.28 160.929 ;
        RECT  68.08 1.071 69.68 160.929 ;
        RECT  46.48 1.071 48.08 160.929 ;
        RECT  24.88 1.071 26.48 160.929 ;
        RECT  3.28 1.071 4.88 160.929 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 215.244 162 ;
    LAYER M2 ;
     RECT  0 0 215.244 162 ;
    LAYER M3 ;
     RECT  0 0 215.244 162 ;
    LAYER M4 ;
     RECT  0 0 215.244 162 ;
    LAYER M5 ;
     RECT  0 0 215.244 162 ;
    LAYER M6 ;
     RECT  0 0 215.244 162 ;
    LAYER M7 ;
     RECT  0 0 215.244 162 ;
    LAYER M8 ;
     RECT  0 0 215.244 162 ;
  END
END cse_top
END LIBRARY
