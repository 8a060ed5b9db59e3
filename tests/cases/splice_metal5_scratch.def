VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN etretat_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2364480 1576260 ) ;
COMPONENTS 4 ;
    - spare_regs_buf_2_0 sg13g2_buf_2 + FIXED ( 870720 525420 ) FS ;
    - spare_regs_buf_2_1 sg13g2_buf_2 + FIXED ( 874080 525420 ) FS ;
    - spare_regs_inv_2_0 sg13g2_inv_2 + FIXED ( 874080 529200 ) N ;
    - spare_regs_tielo_0 sg13g2_tielo + FIXED ( 877440 525420 ) FS ;
END COMPONENTS
NETS 2 ;
    - eco_test ( spare_regs_inv_2_0 Y ) ( spare_regs_buf_2_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 872640 527520 ) RECT ( -100 45 100 565 ) 
      NEW Metal4 ( 872640 527520 ) ( * 528360 )
      NEW Metal4 ( 875040 527520 ) ( * 528360 )
      NEW Metal5 ( 872640 528360 ) ( 875040 * )
      NEW Metal2 ( 875040 527520 ) ( * 530040 )
      NEW Metal4 ( 875040 528360 ) Via4_YX
      NEW Metal4 ( 872640 528360 ) Via4_YX
      NEW Metal3 ( 875040 527520 ) Via3_XY
      NEW Metal3 ( 872640 527520 ) Via3_XY
      NEW Metal2 ( 875040 527520 ) Via2_YX
      NEW Metal2 ( 872640 527520 ) Via2_YX
      NEW Metal1 ( 875040 530040 ) Via1_XY
      NEW Metal1 ( 872640 527520 ) Via1_XY ;
    - spare_regs_tielo_0_out ( spare_regs_tielo_0 L_LO ) ( spare_regs_buf_2_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 876000 527520 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 875520 527520 ) ( 876000 * )
      NEW Metal2 ( 875520 527100 ) ( * 527520 )
      NEW Metal2 ( 876000 527520 ) Via2_YX
      NEW Metal2 ( 875520 527520 ) Via2_YX
      NEW Metal1 ( 876000 527520 ) Via1_XY
      NEW Metal1 ( 875520 527100 ) Via1_XY ;
END NETS
END DESIGN
