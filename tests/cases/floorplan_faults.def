VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sas_former ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4178400 1050840 ) ;
REGIONS 3 ;
    - aon_west ( 4800 238140 ) ( 153600 812700 ) + TYPE FENCE ;
    - aon_corridor ( 153600 525420 ) ( 4133760 532980 ) + TYPE FENCE ;
    - aon_east ( 4133760 480060 ) ( 4173600 578340 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 16 ;
    - gen_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 855720 ) N + HALO 40000 40000 40000 40000 ;
    - gen_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 871200 855720 ) N + HALO 40000 40000 40000 40000 ;
    - gen_bank\[2\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2522400 855720 ) N + HALO 40000 40000 40000 40000 ;
    - gen_bank\[3\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3388800 855720 ) N + HALO 40000 40000 40000 40000 ;
    - gen_bank\[4\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 3780 ) FS + HALO 40000 40000 40000 40000 ;
    - gen_bank\[5\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 871200 3780 ) N + HALO 40000 40000 40000 40000 ;
    - gen_bank\[6\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2522400 3780 ) FS ;
    - gen_bank\[7\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 3388803 3780 ) FS + HALO 40000 40000 40000 40000 ;
    - u_ping_store.gen_ping\[0\].u_ping.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1737600 910090 ) N + HALO 40000 40000 40000 40000 ;
    - u_ping_store.gen_ping\[1\].u_ping.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1737600 3780 ) FS + HALO 40000 40000 40000 40000 ;
    - u_cfg_regs.ctrl_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 2000160 525420 ) N + REGION aon_west ;
    - u_gridder._1_ sg13g2_nand2_1 + PLACED ( 50400 500220 ) N ;
    - u_fft_engine.acc_q\[3\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1000320 700560 ) N ;
    - u_bank_xbar._2_ sg13g2_inv_1 + PLACED ( 900480 831600 ) FS ;
    - u_tap.ir_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 400140 ) N + REGION aon_west ;
    - u_echo_rx.beat_q\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 80160 400140 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 612780 ) N ;
    - echo_tvalid + NET echo_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 4178040 520380 ) N ;
    - image_tvalid + NET image_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 520380 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 41640 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 )
        + FIXED ( 41640 1045840 ) N ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 1393040 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 1393040 1045840 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 2781280 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 2781280 1045840 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 698920 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 698920 1045840 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 2087160 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 2087160 1045840 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 3475400 5000 ) N
      + PORT
        + LAYER TopMetal1 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 3475400 1045840 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS )
      + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 0 525420 ) ( 4178400 525420 ) ;
END SPECIALNETS
NETS 1 ;
    - _3_ ( u_gridder._1_ Y ) ( u_bank_xbar._2_ A )
      + ROUTED TopMetal1 ( 51000 502000 ) ( 901000 * ) ;
END NETS
END DESIGN
