# Final layout cut off inside its nets: the hold-cell count must fail, not report zero
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_cells_truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 4 ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1080 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1512 1080 ) N ;
    - launch SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - capture SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
NETS 3 ;
    - launch_qn ( launch QN ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 1134 1377 ) ( 1134 1107 ) ;
    - hold1_y ( hold1 Y ) ( hold2 A ) + USE SIGNAL
      + ROUTED M2 ( 1296 1107 ) ( 1566 * )
