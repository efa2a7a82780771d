# Two partitions 15 um apart, and a core of 10 rows where three of five cells are SLVT and
# the partitions' area alone is over the core's.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - part_west case_partition + FIXED ( 1000 30000 ) N ;
    - part_east case_partition + FIXED ( 36000 30000 ) N ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) FS ;
    - slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) FS ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - rvt_1 INVx1_ASAP7_75t_R + PLACED ( 1242 1350 ) N ;
END COMPONENTS
END DESIGN
