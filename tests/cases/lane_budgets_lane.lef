# the lane abstract of tests/cases/lane_budgets_lane.lib, with a pin on M4 for each port
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO irb_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 0.288 0.2 0.312 ;
    END
  END core_clk
  PIN hdr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.008 0.2 1.032 ;
    END
  END hdr_data[0]
  PIN hdr_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.728 0.2 1.752 ;
    END
  END hdr_data[1]
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.448 0.2 2.472 ;
    END
  END hdr_valid
  PIN desc_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.168 0.2 3.192 ;
    END
  END desc_ready
  PIN mreq_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.888 0.2 3.912 ;
    END
  END mreq_credit
  PIN mrsp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.608 0.2 4.632 ;
    END
  END mrsp_valid
  PIN cfg_wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.328 0.2 5.352 ;
    END
  END cfg_wr_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.048 0.2 6.072 ;
    END
  END rst_n
  PIN hdr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.768 0.2 6.792 ;
    END
  END hdr_ready
  PIN desc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 7.488 0.2 7.512 ;
    END
  END desc_valid
  PIN mreq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.208 0.2 8.232 ;
    END
  END mreq_valid
  PIN cfg_status[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.928 0.2 8.952 ;
    END
  END cfg_status[0]
  PIN cfg_status[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 9.648 0.2 9.672 ;
    END
  END cfg_status[1]
END irb_lane

END LIBRARY
