VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saharsa_mpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 50220 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1780 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1780 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 45900 N DO 1780 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 1046 STEP 48 LAYER M4 ;
COMPONENTS 7 ;
    - g_bank[0].u_bank.u_sram.u_macro fakeregfile_128x64 + FIRM ( 2160 12420 ) N ;
    - g_pair[0].u_count.u_sram.u_macro fakeregfile_128x64 + FIRM ( 8110 12420 ) FN ;
    - chain_head SDFHx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - chain_tail SDFLx1_ASAP7_75t_R + PLACED ( 32000 2160 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 2160 ) N ;
    - halo_buffer BUFx2_ASAP7_75t_R + PLACED ( 11016 45900 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 36000 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40012 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 31020 ) N ;
    - lane_data0[0] + NET lane_data0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20012 0 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_head SI ) + USE SIGNAL ;
    - chain_link ( chain_head QN ) ( chain_tail SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_tail QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_head SE ) ( chain_tail SE ) ( enable_buffer A ) + USE SIGNAL
      + ROUTED M9 ( 0 31020 ) ( 36000 * ) ;
END NETS
END DESIGN
