# Written by make LOW_POWER=1 handoff
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO callanderine_ltm
  FOREIGN callanderine_ltm 0 0 ;
  CLASS BLOCK ;
  SIZE 183.384 BY 229.23 ;
  PIN axil_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.488 229.146 103.512 229.23 ;
    END
  END axil_clk
  PIN axil_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.76 229.146 101.784 229.23 ;
    END
  END axil_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.288 229.146 120.312 229.23 ;
    END
  END clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 170.88 183.384 170.904 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 170.976 183.384 171 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.072 183.384 171.096 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.744 183.384 171.768 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.84 183.384 171.864 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.936 183.384 171.96 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 172.032 183.384 172.056 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.168 183.384 171.192 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.264 183.384 171.288 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.36 183.384 171.384 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.456 183.384 171.48 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.552 183.384 171.576 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 171.648 183.384 171.672 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 172.128 183.384 172.152 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 172.224 183.384 172.248 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 172.32 183.384 172.344 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 172.416 183.384 172.44 ;
    END
  END m_axis_tlast
  PIN m_axis_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 172.512 183.384 172.536 ;
    END
  END m_axis_tuser
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  183.3 172.608 183.384 172.632 ;
    END
  END m_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.944 229.146 154.968 229.23 ;
    END
  END rst_n
  PIN s_axil_araddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.592 229.146 182.616 229.23 ;
    END
  END s_axil_araddr[0]
  PIN s_axil_araddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.808 229.146 107.832 229.23 ;
    END
  END s_axil_araddr[10]
  PIN s_axil_araddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.616 229.146 107.64 229.23 ;
    END
  END s_axil_araddr[11]
  PIN s_axil_araddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.496 229.146 182.52 229.23 ;
    END
  END s_axil_araddr[1]
  PIN s_axil_araddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.04 229.146 107.064 229.23 ;
    END
  END s_axil_araddr[2]
  PIN s_axil_araddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.328 229.146 107.352 229.23 ;
    END
  END s_axil_araddr[3]
  PIN s_axil_araddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.52 229.146 107.544 229.23 ;
    END
  END s_axil_araddr[4]
  PIN s_axil_araddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.424 229.146 107.448 229.23 ;
    END
  END s_axil_araddr[5]
  PIN s_axil_araddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.904 229.146 107.928 229.23 ;
    END
  END s_axil_araddr[6]
  PIN s_axil_araddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.136 229.146 107.16 229.23 ;
    END
  END s_axil_araddr[7]
  PIN s_axil_araddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.232 229.146 107.256 229.23 ;
    END
  END s_axil_araddr[8]
  PIN s_axil_araddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.712 229.146 107.736 229.23 ;
    END
  END s_axil_araddr[9]
  PIN s_axil_arready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.368 229.146 106.392 229.23 ;
    END
  END s_axil_arready
  PIN s_axil_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.656 229.146 106.68 229.23 ;
    END
  END s_axil_arvalid
  PIN s_axil_awaddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.4 229.146 182.424 229.23 ;
    END
  END s_axil_awaddr[0]
  PIN s_axil_awaddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.336 229.146 102.36 229.23 ;
    END
  END s_axil_awaddr[10]
  PIN s_axil_awaddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.432 229.146 102.456 229.23 ;
    END
  END s_axil_awaddr[11]
  PIN s_axil_awaddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.304 229.146 182.328 229.23 ;
    END
  END s_axil_awaddr[1]
  PIN s_axil_awaddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.776 229.146 103.8 229.23 ;
    END
  END s_axil_awaddr[2]
  PIN s_axil_awaddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.2 229.146 103.224 229.23 ;
    END
  END s_axil_awaddr[3]
  PIN s_axil_awaddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.72 229.146 102.744 229.23 ;
    END
  END s_axil_awaddr[4]
  PIN s_axil_awaddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.816 229.146 102.84 229.23 ;
    END
  END s_axil_awaddr[5]
  PIN s_axil_awaddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.624 229.146 102.648 229.23 ;
    END
  END s_axil_awaddr[6]
  PIN s_axil_awaddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 229.146 102.552 229.23 ;
    END
  END s_axil_awaddr[7]
  PIN s_axil_awaddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.68 229.146 103.704 229.23 ;
    END
  END s_axil_awaddr[8]
  PIN s_axil_awaddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.392 229.146 103.416 229.23 ;
    END
  END s_axil_awaddr[9]
  PIN s_axil_awready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.448 229.146 104.472 229.23 ;
    END
  END s_axil_awready
  PIN s_axil_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 229.146 103.992 229.23 ;
    END
  END s_axil_awvalid
  PIN s_axil_bready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.312 229.146 105.336 229.23 ;
    END
  END s_axil_bready
  PIN s_axil_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.408 229.146 105.432 229.23 ;
    END
  END s_axil_bresp[0]
  PIN s_axil_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.544 229.146 104.568 229.23 ;
    END
  END s_axil_bresp[1]
  PIN s_axil_bvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.888 229.146 105.912 229.23 ;
    END
  END s_axil_bvalid
  PIN s_axil_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.984 229.146 106.008 229.23 ;
    END
  END s_axil_rdata[0]
  PIN s_axil_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.808 229.146 95.832 229.23 ;
    END
  END s_axil_rdata[10]
  PIN s_axil_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.904 229.146 95.928 229.23 ;
    END
  END s_axil_rdata[11]
  PIN s_axil_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.416 229.146 112.44 229.23 ;
    END
  END s_axil_rdata[12]
  PIN s_axil_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.184 229.146 113.208 229.23 ;
    END
  END s_axil_rdata[13]
  PIN s_axil_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.6 229.146 105.624 229.23 ;
    END
  END s_axil_rdata[14]
  PIN s_axil_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.144 229.146 114.168 229.23 ;
    END
  END s_axil_rdata[15]
  PIN s_axil_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.968 229.146 115.992 229.23 ;
    END
  END s_axil_rdata[16]
  PIN s_axil_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.872 229.146 115.896 229.23 ;
    END
  END s_axil_rdata[17]
  PIN s_axil_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.68 229.146 115.704 229.23 ;
    END
  END s_axil_rdata[18]
  PIN s_axil_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.488 229.146 115.512 229.23 ;
    END
  END s_axil_rdata[19]
  PIN s_axil_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.176 229.146 106.2 229.23 ;
    END
  END s_axil_rdata[1]
  PIN s_axil_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.112 229.146 110.136 229.23 ;
    END
  END s_axil_rdata[20]
  PIN s_axil_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.392 229.146 115.416 229.23 ;
    END
  END s_axil_rdata[21]
  PIN s_axil_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.584 229.146 115.608 229.23 ;
    END
  END s_axil_rdata[22]
  PIN s_axil_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.776 229.146 115.8 229.23 ;
    END
  END s_axil_rdata[23]
  PIN s_axil_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.744 229.146 111.768 229.23 ;
    END
  END s_axil_rdata[24]
  PIN s_axil_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.864 229.146 108.888 229.23 ;
    END
  END s_axil_rdata[25]
  PIN s_axil_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.632 229.146 109.656 229.23 ;
    END
  END s_axil_rdata[26]
  PIN s_axil_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.304 229.146 110.328 229.23 ;
    END
  END s_axil_rdata[27]
  PIN s_axil_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.672 229.146 108.696 229.23 ;
    END
  END s_axil_rdata[28]
  PIN s_axil_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.56 229.146 106.584 229.23 ;
    END
  END s_axil_rdata[29]
  PIN s_axil_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.568 229.146 101.592 229.23 ;
    END
  END s_axil_rdata[2]
  PIN s_axil_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.096 229.146 108.12 229.23 ;
    END
  END s_axil_rdata[30]
  PIN s_axil_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.976 229.146 111 229.23 ;
    END
  END s_axil_rdata[31]
  PIN s_axil_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 229.146 99.864 229.23 ;
    END
  END s_axil_rdata[3]
  PIN s_axil_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 229.146 99.672 229.23 ;
    END
  END s_axil_rdata[4]
  PIN s_axil_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.744 229.146 99.768 229.23 ;
    END
  END s_axil_rdata[5]
  PIN s_axil_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.736 229.146 104.76 229.23 ;
    END
  END s_axil_rdata[6]
  PIN s_axil_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.712 229.146 95.736 229.23 ;
    END
  END s_axil_rdata[7]
  PIN s_axil_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 229.146 99.96 229.23 ;
    END
  END s_axil_rdata[8]
  PIN s_axil_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.12 229.146 105.144 229.23 ;
    END
  END s_axil_rdata[9]
  PIN s_axil_rready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.696 229.146 105.72 229.23 ;
    END
  END s_axil_rready
  PIN s_axil_rresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.152 229.146 109.176 229.23 ;
    END
  END s_axil_rresp[0]
  PIN s_axil_rresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.056 229.146 109.08 229.23 ;
    END
  END s_axil_rresp[1]
  PIN s_axil_rvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.272 229.146 106.296 229.23 ;
    END
  END s_axil_rvalid
  PIN s_axil_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.464 229.146 106.488 229.23 ;
    END
  END s_axil_wdata[0]
  PIN s_axil_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.584 229.146 103.608 229.23 ;
    END
  END s_axil_wdata[10]
  PIN s_axil_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.16 229.146 104.184 229.23 ;
    END
  END s_axil_wdata[11]
  PIN s_axil_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.208 229.146 182.232 229.23 ;
    END
  END s_axil_wdata[12]
  PIN s_axil_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.112 229.146 182.136 229.23 ;
    END
  END s_axil_wdata[13]
  PIN s_axil_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.536 229.146 181.56 229.23 ;
    END
  END s_axil_wdata[14]
  PIN s_axil_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.44 229.146 181.464 229.23 ;
    END
  END s_axil_wdata[15]
  PIN s_axil_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.848 229.146 106.872 229.23 ;
    END
  END s_axil_wdata[16]
  PIN s_axil_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.944 229.146 106.968 229.23 ;
    END
  END s_axil_wdata[17]
  PIN s_axil_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108 229.146 108.024 229.23 ;
    END
  END s_axil_wdata[18]
  PIN s_axil_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.576 229.146 108.6 229.23 ;
    END
  END s_axil_wdata[19]
  PIN s_axil_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.752 229.146 106.776 229.23 ;
    END
  END s_axil_wdata[1]
  PIN s_axil_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.48 229.146 108.504 229.23 ;
    END
  END s_axil_wdata[20]
  PIN s_axil_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.192 229.146 108.216 229.23 ;
    END
  END s_axil_wdata[21]
  PIN s_axil_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.384 229.146 108.408 229.23 ;
    END
  END s_axil_wdata[22]
  PIN s_axil_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.288 229.146 108.312 229.23 ;
    END
  END s_axil_wdata[23]
  PIN s_axil_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.344 229.146 181.368 229.23 ;
    END
  END s_axil_wdata[24]
  PIN s_axil_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.536 229.146 1.56 229.23 ;
    END
  END s_axil_wdata[25]
  PIN s_axil_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.44 229.146 1.464 229.23 ;
    END
  END s_axil_wdata[26]
  PIN s_axil_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.344 229.146 1.368 229.23 ;
    END
  END s_axil_wdata[27]
  PIN s_axil_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.248 229.146 1.272 229.23 ;
    END
  END s_axil_wdata[28]
  PIN s_axil_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.152 229.146 1.176 229.23 ;
    END
  END s_axil_wdata[29]
  PIN s_axil_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.08 229.146 106.104 229.23 ;
    END
  END s_axil_wdata[2]
  PIN s_axil_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.056 229.146 1.08 229.23 ;
    END
  END s_axil_wdata[30]
  PIN s_axil_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.96 229.146 0.984 229.23 ;
    END
  END s_axil_wdata[31]
  PIN s_axil_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.256 229.146 104.28 229.23 ;
    END
  END s_axil_wdata[3]
  PIN s_axil_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.352 229.146 104.376 229.23 ;
    END
  END s_axil_wdata[4]
  PIN s_axil_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.792 229.146 105.816 229.23 ;
    END
  END s_axil_wdata[5]
  PIN s_axil_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.872 229.146 103.896 229.23 ;
    END
  END s_axil_wdata[6]
  PIN s_axil_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.64 229.146 104.664 229.23 ;
    END
  END s_axil_wdata[7]
  PIN s_axil_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.928 229.146 104.952 229.23 ;
    END
  END s_axil_wdata[8]
  PIN s_axil_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.064 229.146 104.088 229.23 ;
    END
  END s_axil_wdata[9]
  PIN s_axil_wready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.216 229.146 105.24 229.23 ;
    END
  END s_axil_wready
  PIN s_axil_wstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.504 229.146 105.528 229.23 ;
    END
  END s_axil_wstrb[0]
  PIN s_axil_wstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.024 229.146 105.048 229.23 ;
    END
  END s_axil_wstrb[1]
  PIN s_axil_wstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.864 229.146 0.888 229.23 ;
    END
  END s_axil_wstrb[2]
  PIN s_axil_wstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 229.146 0.792 229.23 ;
    END
  END s_axil_wstrb[3]
  PIN s_axil_wvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.832 229.146 104.856 229.23 ;
    END
  END s_axil_wvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.344 0.084 169.368 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.92 0.084 169.944 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.016 0.084 170.04 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 227.808 0.084 227.832 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 227.712 0.084 227.736 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 227.04 0.084 227.064 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 226.944 0.084 226.968 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.824 0.084 169.848 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.248 0.084 169.272 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.728 0.084 169.752 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.632 0.084 169.656 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.056 0.084 169.08 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.112 0.084 170.136 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.152 0.084 169.176 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.44 0.084 169.464 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 169.536 0.084 169.56 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.304 0.084 170.328 ;
    END
  END s_axis_tlast
  PIN s_axis_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 174.048 0.084 174.072 ;
    END
  END s_axis_tuser
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 174.144 0.084 174.168 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.072 0 93.096 0.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.408 0 3.432 0.2 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.2 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.712 0 65.736 0.2 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.376 0 71.4 0.2 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.04 0 77.064 0.2 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.704 0 82.728 0.2 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.368 0 88.392 0.2 ;
    END
  END scan_in[15]
  PIN scan_in[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.032 0 94.056 0.2 ;
    END
  END scan_in[16]
  PIN scan_in[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.696 0 99.72 0.2 ;
    END
  END scan_in[17]
  PIN scan_in[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.36 0 105.384 0.2 ;
    END
  END scan_in[18]
  PIN scan_in[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.024 0 111.048 0.2 ;
    END
  END scan_in[19]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.072 0 9.096 0.2 ;
    END
  END scan_in[1]
  PIN scan_in[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.688 0 116.712 0.2 ;
    END
  END scan_in[20]
  PIN scan_in[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.304 0 122.328 0.2 ;
    END
  END scan_in[21]
  PIN scan_in[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.968 0 127.992 0.2 ;
    END
  END scan_in[22]
  PIN scan_in[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.632 0 133.656 0.2 ;
    END
  END scan_in[23]
  PIN scan_in[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.296 0 139.32 0.2 ;
    END
  END scan_in[24]
  PIN scan_in[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.96 0 144.984 0.2 ;
    END
  END scan_in[25]
  PIN scan_in[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.624 0 150.648 0.2 ;
    END
  END scan_in[26]
  PIN scan_in[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.288 0 156.312 0.2 ;
    END
  END scan_in[27]
  PIN scan_in[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 0 161.976 0.2 ;
    END
  END scan_in[28]
  PIN scan_in[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.616 0 167.64 0.2 ;
    END
  END scan_in[29]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.736 0 14.76 0.2 ;
    END
  END scan_in[2]
  PIN scan_in[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.28 0 173.304 0.2 ;
    END
  END scan_in[30]
  PIN scan_in[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.944 0 178.968 0.2 ;
    END
  END scan_in[31]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.4 0 20.424 0.2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.064 0 26.088 0.2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.728 0 31.752 0.2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.392 0 37.416 0.2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.056 0 43.08 0.2 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 0 48.744 0.2 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.384 0 54.408 0.2 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.416 0 4.44 0.2 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.056 0 61.08 0.2 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.672 0 66.696 0.2 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.336 0 72.36 0.2 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78 0 78.024 0.2 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.664 0 83.688 0.2 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.328 0 89.352 0.2 ;
    END
  END scan_out[15]
  PIN scan_out[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.992 0 95.016 0.2 ;
    END
  END scan_out[16]
  PIN scan_out[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.656 0 100.68 0.2 ;
    END
  END scan_out[17]
  PIN scan_out[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.32 0 106.344 0.2 ;
    END
  END scan_out[18]
  PIN scan_out[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.984 0 112.008 0.2 ;
    END
  END scan_out[19]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 0 10.104 0.2 ;
    END
  END scan_out[1]
  PIN scan_out[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.648 0 117.672 0.2 ;
    END
  END scan_out[20]
  PIN scan_out[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.312 0 123.336 0.2 ;
    END
  END scan_out[21]
  PIN scan_out[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.976 0 129 0.2 ;
    END
  END scan_out[22]
  PIN scan_out[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.64 0 134.664 0.2 ;
    END
  END scan_out[23]
  PIN scan_out[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.304 0 140.328 0.2 ;
    END
  END scan_out[24]
  PIN scan_out[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.968 0 145.992 0.2 ;
    END
  END scan_out[25]
  PIN scan_out[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.632 0 151.656 0.2 ;
    END
  END scan_out[26]
  PIN scan_out[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.296 0 157.32 0.2 ;
    END
  END scan_out[27]
  PIN scan_out[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.96 0 162.984 0.2 ;
    END
  END scan_out[28]
  PIN scan_out[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.624 0 168.648 0.2 ;
    END
  END scan_out[29]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.744 0 15.768 0.2 ;
    END
  END scan_out[2]
  PIN scan_out[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.288 0 174.312 0.2 ;
    END
  END scan_out[30]
  PIN scan_out[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.952 0 179.976 0.2 ;
    END
  END scan_out[31]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.408 0 21.432 0.2 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.072 0 27.096 0.2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.736 0 32.76 0.2 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.4 0 38.424 0.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 0 44.088 0.2 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.728 0 49.752 0.2 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 0 55.416 0.2 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  181.08 229.19 182.68 229.23 ;
        RECT  181.08 0 182.68 0.04 ;
        RECT  181.08 0 182.68 229.23 ;
        RECT  170.28 229.19 171.88 229.23 ;
        RECT  170.28 0 171.88 0.04 ;
        RECT  170.28 0 171.88 229.23 ;
        RECT  159.48 229.19 161.08 229.23 ;
        RECT  159.48 0 161.08 0.04 ;
        RECT  159.48 0 161.08 229.23 ;
        RECT  148.68 229.19 150.28 229.23 ;
        RECT  148.68 0 150.28 0.04 ;
        RECT  148.68 0 150.28 229.23 ;
        RECT  137.88 229.19 139.48 229.23 ;
        RECT  137.88 0 139.48 0.04 ;
        RECT  137.88 0 139.48 229.23 ;
        RECT  127.08 229.19 128.68 229.23 ;
        RECT  127.08 0 128.68 0.04 ;
        RECT  127.08 0 128.68 229.23 ;
        RECT  116.28 229.19 117.88 229.23 ;
        RECT  116.28 0 117.88 0.04 ;
        RECT  116.28 0 117.88 229.23 ;
        RECT  105.48 229.19 107.08 229.23 ;
        RECT  105.48 0 107.08 0.04 ;
        RECT  105.48 0 107.08 229.23 ;
        RECT  94.68 229.19 96.28 229.23 ;
        RECT  94.68 0 96.28 0.04 ;
        RECT  94.68 0 96.28 229.23 ;
        RECT  83.88 229.19 85.48 229.23 ;
        RECT  83.88 0 85.48 0.04 ;
        RECT  83.88 0 85.48 229.23 ;
        RECT  73.08 229.19 74.68 229.23 ;
        RECT  73.08 0 74.68 0.04 ;
        RECT  73.08 0 74.68 229.23 ;
        RECT  62.28 229.19 63.88 229.23 ;
        RECT  62.28 0 63.88 0.04 ;
        RECT  62.28 0 63.88 229.23 ;
        RECT  51.48 229.19 53.08 229.23 ;
        RECT  51.48 0 53.08 0.04 ;
        RECT  51.48 0 53.08 229.23 ;
        RECT  40.68 229.19 42.28 229.23 ;
        RECT  40.68 0 42.28 0.04 ;
        RECT  40.68 0 42.28 229.23 ;
        RECT  29.88 229.19 31.48 229.23 ;
        RECT  29.88 0 31.48 0.04 ;
        RECT  29.88 0 31.48 229.23 ;
        RECT  19.08 229.19 20.68 229.23 ;
        RECT  19.08 0 20.68 0.04 ;
        RECT  19.08 0 20.68 229.23 ;
        RECT  8.28 229.19 9.88 229.23 ;
        RECT  8.28 0 9.88 0.04 ;
        RECT  8.28 0 9.88 229.23 ;
      LAYER M8 ;
        RECT  183.344 224.55 183.384 226.15 ;
        RECT  0 224.55 0.04 226.15 ;
        RECT  183.344 213.75 183.384 215.35 ;
        RECT  0 213.75 0.04 215.35 ;
        RECT  183.344 202.95 183.384 204.55 ;
        RECT  0 202.95 0.04 204.55 ;
        RECT  183.344 192.15 183.384 193.75 ;
        RECT  0 192.15 0.04 193.75 ;
        RECT  183.344 181.35 183.384 182.95 ;
        RECT  0 181.35 0.04 182.95 ;
        RECT  183.344 170.55 183.384 172.15 ;
        RECT  0 170.55 0.04 172.15 ;
        RECT  183.344 159.75 183.384 161.35 ;
        RECT  0 159.75 0.04 161.35 ;
        RECT  183.344 148.95 183.384 150.55 ;
        RECT  0 148.95 0.04 150.55 ;
        RECT  183.344 138.15 183.384 139.75 ;
        RECT  0 138.15 0.04 139.75 ;
        RECT  183.344 127.35 183.384 128.95 ;
        RECT  0 127.35 0.04 128.95 ;
        RECT  183.344 116.55 183.384 118.15 ;
        RECT  0 116.55 0.04 118.15 ;
        RECT  183.344 105.75 183.384 107.35 ;
        RECT  0 105.75 0.04 107.35 ;
        RECT  183.344 94.95 183.384 96.55 ;
        RECT  0 94.95 0.04 96.55 ;
        RECT  183.344 84.15 183.384 85.75 ;
        RECT  0 84.15 0.04 85.75 ;
        RECT  183.344 73.35 183.384 74.95 ;
        RECT  0 73.35 0.04 74.95 ;
        RECT  183.344 62.55 183.384 64.15 ;
        RECT  0 62.55 0.04 64.15 ;
        RECT  183.344 51.75 183.384 53.35 ;
        RECT  0 51.75 0.04 53.35 ;
        RECT  183.344 40.95 183.384 42.55 ;
        RECT  0 40.95 0.04 42.55 ;
        RECT  183.344 30.15 183.384 31.75 ;
        RECT  0 30.15 0.04 31.75 ;
        RECT  183.344 19.35 183.384 20.95 ;
        RECT  0 19.35 0.04 20.95 ;
        RECT  183.344 8.55 183.384 10.15 ;
        RECT  0 8.55 0.04 10.15 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  178.48 229.19 180.08 229.23 ;
        RECT  178.48 0 180.08 0.04 ;
        RECT  178.48 0 180.08 229.23 ;
        RECT  167.68 229.19 169.28 229.23 ;
        RECT  167.68 0 169.28 0.04 ;
        RECT  167.68 0 169.28 229.23 ;
        RECT  156.88 229.19 158.48 229.23 ;
        RECT  156.88 0 158.48 0.04 ;
        RECT  156.88 0 158.48 229.23 ;
        RECT  146.08 229.19 147.68 229.23 ;
        RECT  146.08 0 147.68 0.04 ;
        RECT  146.08 0 147.68 229.23 ;
        RECT  135.28 229.19 136.88 229.23 ;
        RECT  135.28 0 136.88 0.04 ;
        RECT  135.28 0 136.88 229.23 ;
        RECT  124.48 229.19 126.08 229.23 ;
        RECT  124.48 0 126.08 0.04 ;
        RECT  124.48 0 126.08 229.23 ;
        RECT  113.68 229.19 115.28 229.23 ;
        RECT  113.68 0 115.28 0.04 ;
        RECT  113.68 0 115.28 229.23 ;
        RECT  102.88 229.19 104.48 229.23 ;
        RECT  102.88 0 104.48 0.04 ;
        RECT  102.88 0 104.48 229.23 ;
        RECT  92.08 229.19 93.68 229.23 ;
        RECT  92.08 0 93.68 0.04 ;
        RECT  92.08 0 93.68 229.23 ;
        RECT  81.28 229.19 82.88 229.23 ;
        RECT  81.28 0 82.88 0.04 ;
        RECT  81.28 0 82.88 229.23 ;
        RECT  70.48 229.19 72.08 229.23 ;
        RECT  70.48 0 72.08 0.04 ;
        RECT  70.48 0 72.08 229.23 ;
        RECT  59.68 229.19 61.28 229.23 ;
        RECT  59.68 0 61.28 0.04 ;
        RECT  59.68 0 61.28 229.23 ;
        RECT  48.88 229.19 50.48 229.23 ;
        RECT  48.88 0 50.48 0.04 ;
        RECT  48.88 0 50.48 229.23 ;
        RECT  38.08 229.19 39.68 229.23 ;
        RECT  38.08 0 39.68 0.04 ;
        RECT  38.08 0 39.68 229.23 ;
        RECT  27.28 229.19 28.88 229.23 ;
        RECT  27.28 0 28.88 0.04 ;
        RECT  27.28 0 28.88 229.23 ;
        RECT  16.48 229.19 18.08 229.23 ;
        RECT  16.48 0 18.08 0.04 ;
        RECT  16.48 0 18.08 229.23 ;
        RECT  5.68 229.19 7.28 229.23 ;
        RECT  5.68 0 7.28 0.04 ;
        RECT  5.68 0 7.28 229.23 ;
      LAYER M8 ;
        RECT  183.344 221.95 183.384 223.55 ;
        RECT  0 221.95 0.04 223.55 ;
        RECT  183.344 211.15 183.384 212.75 ;
        RECT  0 211.15 0.04 212.75 ;
        RECT  183.344 200.35 183.384 201.95 ;
        RECT  0 200.35 0.04 201.95 ;
        RECT  183.344 189.55 183.384 191.15 ;
        RECT  0 189.55 0.04 191.15 ;
        RECT  183.344 178.75 183.384 180.35 ;
        RECT  0 178.75 0.04 180.35 ;
        RECT  183.344 167.95 183.384 169.55 ;
        RECT  0 167.95 0.04 169.55 ;
        RECT  183.344 157.15 183.384 158.75 ;
        RECT  0 157.15 0.04 158.75 ;
        RECT  183.344 146.35 183.384 147.95 ;
        RECT  0 146.35 0.04 147.95 ;
        RECT  183.344 135.55 183.384 137.15 ;
        RECT  0 135.55 0.04 137.15 ;
        RECT  183.344 124.75 183.384 126.35 ;
        RECT  0 124.75 0.04 126.35 ;
        RECT  183.344 113.95 183.384 115.55 ;
        RECT  0 113.95 0.04 115.55 ;
        RECT  183.344 103.15 183.384 104.75 ;
        RECT  0 103.15 0.04 104.75 ;
        RECT  183.344 92.35 183.384 93.95 ;
        RECT  0 92.35 0.04 93.95 ;
        RECT  183.344 81.55 183.384 83.15 ;
        RECT  0 81.55 0.04 83.15 ;
        RECT  183.344 70.75 183.384 72.35 ;
        RECT  0 70.75 0.04 72.35 ;
        RECT  183.344 59.95 183.384 61.55 ;
        RECT  0 59.95 0.04 61.55 ;
        RECT  183.344 49.15 183.384 50.75 ;
        RECT  0 49.15 0.04 50.75 ;
        RECT  183.344 38.35 183.384 39.95 ;
        RECT  0 38.35 0.04 39.95 ;
        RECT  183.344 27.55 183.384 29.15 ;
        RECT  0 27.55 0.04 29.15 ;
        RECT  183.344 16.75 183.384 18.35 ;
        RECT  0 16.75 0.04 18.35 ;
        RECT  183.344 5.95 183.384 7.55 ;
        RECT  0 5.95 0.04 7.55 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 183.384 229.23 ;
    LAYER M2 ;
     RECT  0 0 183.384 229.23 ;
    LAYER M3 ;
     RECT  0 0 183.384 229.23 ;
    LAYER M4 ;
     RECT  0 0 183.384 229.23 ;
    LAYER M5 ;
     RECT  0 0 183.384 229.23 ;
    LAYER M6 ;
     RECT  0 0 183.384 229.23 ;
    LAYER M7 ;
     RECT  0 0 183.384 229.23 ;
    LAYER M8 ;
     RECT  0 16.75 183.384 20.95 ;
     RECT  0 5.95 183.384 10.15 ;
     RECT  0 27.55 183.384 31.75 ;
     RECT  0 38.35 183.384 42.55 ;
     RECT  0 49.15 183.384 53.35 ;
     RECT  0 59.95 183.384 64.15 ;
     RECT  0 70.75 183.384 74.95 ;
     RECT  0 81.55 183.384 85.75 ;
     RECT  0 92.35 183.384 96.55 ;
     RECT  0 103.15 183.384 107.35 ;
     RECT  0 113.95 183.384 118.15 ;
     RECT  0 124.75 183.384 128.95 ;
     RECT  0 135.55 183.384 139.75 ;
     RECT  0 146.35 183.384 150.55 ;
     RECT  0 157.15 183.384 161.35 ;
     RECT  0 167.95 183.384 172.15 ;
     RECT  0 178.75 183.384 182.95 ;
     RECT  0 189.55 183.384 193.75 ;
     RECT  0 200.35 183.384 204.55 ;
     RECT  0 211.15 183.384 215.35 ;
     RECT  0 221.95 183.384 226.15 ;
    LAYER M9 ;
     RECT  16.48 0 20.68 229.23 ;
     RECT  5.68 0 9.88 229.23 ;
     RECT  27.28 0 31.48 229.23 ;
     RECT  38.08 0 42.28 229.23 ;
     RECT  48.88 0 53.08 229.23 ;
     RECT  59.68 0 63.88 229.23 ;
     RECT  70.48 0 74.68 229.23 ;
     RECT  81.28 0 85.48 229.23 ;
     RECT  92.08 0 96.28 229.23 ;
     RECT  102.88 0 107.08 229.23 ;
     RECT  113.68 0 117.88 229.23 ;
     RECT  124.48 0 128.68 229.23 ;
     RECT  135.28 0 139.48 229.23 ;
     RECT  146.08 0 150.28 229.23 ;
     RECT  156.88 0 161.08 229.23 ;
     RECT  167.68 0 171.88 229.23 ;
     RECT  178.48 0 182.68 229.23 ;
  END
END callanderine_ltm
END LIBRARY
