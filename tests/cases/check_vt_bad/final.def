VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcam_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300024 130140 ) ;
COMPONENTS 35 ;
    - u_apt0 fakeram_256x128 + FIXED ( 4680 41472 ) FN ;
    - u_apt1 fakeram_256x128 + FIXED ( 41400 41472 ) N ;
    - u_apt2 fakeram_256x128 + FIXED ( 53120 41472 ) FN ;
    - u_apt3 fakeram_256x128 + FIXED ( 89840 41472 ) N ;
    - u_apt4 fakeram_256x128 + FIXED ( 101560 41472 ) FN ;
    - u_apt5 fakeram_256x128 + FIXED ( 138280 41472 ) N ;
    - u_apt6 fakeram_256x128 + FIXED ( 150000 41472 ) N ;
    - u_apt7 fakeram_256x128 + FIXED ( 186720 41472 ) N ;
    - u_apt8 fakeram_256x128 + FIXED ( 198440 41472 ) FN ;
    - u_apt9 fakeram_256x128 + FIXED ( 235160 41472 ) N ;
    - u_apt10 fakeram_256x128 + FIXED ( 246880 41472 ) FN ;
    - u_apt11 fakeram_256x128 + FIXED ( 283600 41472 ) N ;
    - u_bpt0 fakeram_32x46 + FIXED ( 14320 29088 ) FN ;
    - u_bpt1 fakeram_32x46 + FIXED ( 42400 29088 ) N ;
    - u_bpt2 fakeram_32x46 + FIXED ( 62760 29088 ) FN ;
    - u_bpt3 fakeram_32x46 + FIXED ( 90840 29088 ) N ;
    - u_bpt4 fakeram_32x46 + FIXED ( 111200 29088 ) FN ;
    - u_bpt5 fakeram_32x46 + FIXED ( 139280 29088 ) N ;
    - u_bpt6 fakeram_32x46 + FIXED ( 159640 29088 ) N ;
    - u_bpt7 fakeram_32x46 + FIXED ( 187720 29088 ) N ;
    - u_bpt8 fakeram_32x46 + FIXED ( 208080 29088 ) FN ;
    - u_bpt9 fakeram_32x46 + FIXED ( 236160 29088 ) N ;
    - u_bpt10 fakeram_32x46 + FIXED ( 256520 29088 ) FN ;
    - u_bpt11 fakeram_32x46 + FIXED ( 284600 29088 ) N ;
    - u_flop SDFHx1_ASAP7_75t_SL + PLACED ( 150012 5400 ) N ;
    - u_drive BUFx2_ASAP7_75t_SL + PLACED ( 160000 5400 ) N ;
    - u_invert INVx1_ASAP7_75t_SL + PLACED ( 170000 5400 ) N ;
    - u_keep INVx1_ASAP7_75t_L + PLACED ( 180000 5400 ) N ;
    - u_tap_west TAPCELL_ASAP7_75t_L + PLACED ( 100008 5400 ) N ;
    - u_tap_east TAPCELL_ASAP7_75t_L + PLACED ( 200016 5400 ) N ;
    - u_fill0 FILLER_ASAP7_75t_SL + PLACED ( 110000 5400 ) N ;
    - u_fill1 FILLER_ASAP7_75t_SL + PLACED ( 120000 5400 ) N ;
    - u_fill2 FILLER_ASAP7_75t_SL + PLACED ( 130000 5400 ) N ;
    - u_decap0 DECAPx2_ASAP7_75t_SL + PLACED ( 140000 5400 ) N ;
    - u_decap1 DECAPx2_ASAP7_75t_SL + PLACED ( 190000 5400 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 150012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 152004 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 60000 ) E ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL
      + ROUTED M5 ( 150012 0 ) ( * 5400 ) VIA45 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL
      + ROUTED M5 ( 152004 0 ) ( * 5400 ) VIA45 ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL
      + ROUTED M4 ( 0 60000 ) ( 150012 * ) VIA45
      NEW M5 ( 150012 60000 ) ( * 5400 )
      NEW M6 ( 150012 30000 ) ( 160000 * ) ;
END NETS
END DESIGN
