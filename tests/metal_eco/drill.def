VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 22 ;
    - g_stream\[0\].u_reader.ready_q\[0\]$_DFF_PN0_ sdff + PLACED ( 10000 10000 ) N ;
    - g_stream\[0\].u_reader.ready_q\[1\]$_DFF_PN0_ sdff + PLACED ( 20000 10000 ) N ;
    - g_stream\[0\].u_reader._0001_ nor2 + PLACED ( 30000 10000 ) N ;
    - g_stream\[0\].u_reader._0002_ inv + PLACED ( 34000 10000 ) N ;
    - g_stream\[0\].u_reader._0003_ and2 + PLACED ( 38000 10000 ) N ;
    - g_stream\[0\].u_reader._0004_ and2 + PLACED ( 42000 10000 ) N ;
    - g_stream\[0\].u_reader._0005_ and2 + PLACED ( 46000 10000 ) N ;
    - g_stream\[0\].u_reader._0006_ and2 + PLACED ( 50000 10000 ) N ;
    - g_stream\[0\].u_reader._0007_ and2 + PLACED ( 4000 10000 ) N ;
    - g_stream\[0\].u_reader._0008_ and2 + PLACED ( 6000 10000 ) N ;
    - g_stream\[0\].u_reader.frame_idle$_DFFE_PN0P_ sdff + PLACED ( 60000 10000 ) N ;
    - g_stream\[0\].u_reader.frame_valid$_DFFE_PN0P_ sdff + PLACED ( 70000 10000 ) N ;
    - g_stream\[0\].u_builder._0001_ and2 + PLACED ( 90000 10000 ) N ;
    - g_stream\[0\].u_builder._0002_ and2 + PLACED ( 94000 10000 ) N ;
    - g_stream\[0\].u_builder.state\[0\]$_DFFE_PN0P_ sdff + PLACED ( 100000 10000 ) N ;
    - _0101_ and2 + PLACED ( 80000 10000 ) N ;
    - load_slew1 buf + PLACED ( 56000 10000 ) N ;
    - spare_00_nand2_0 nand2 + FIXED ( 60000 30000 ) N ;
    - spare_00_and2_0 and2 + FIXED ( 64000 30000 ) N ;
    - spare_00_and2_1 and2 + FIXED ( 68000 30000 ) N ;
    - spare_01_and2_0 and2 + FIXED ( 300000 30000 ) N ;
    - spare_00_tielo_0 tielo + FIXED ( 72000 30000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 16 ;
    - g_stream\[0\].u_reader.ready_q\[0\] ( g_stream\[0\].u_reader.ready_q\[0\]$_DFF_PN0_ Q ) ( g_stream\[0\].u_reader._0001_ A ) ( g_stream\[0\].u_reader.ready_q\[1\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - g_stream\[0\].u_reader.ready_q\[1\] ( g_stream\[0\].u_reader.ready_q\[1\]$_DFF_PN0_ Q ) ( g_stream\[0\].u_reader._0001_ B ) ( g_stream\[0\].u_reader._0003_ B ) + USE SIGNAL ;
    - vc0 ( g_stream\[0\].u_reader._0008_ X ) ( g_stream\[0\].u_reader.ready_q\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - vc1 ( g_stream\[0\].u_reader._0007_ X ) ( g_stream\[0\].u_reader.ready_q\[1\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - not_ready ( g_stream\[0\].u_reader._0001_ Y ) ( g_stream\[0\].u_reader._0002_ A ) + USE SIGNAL ;
    - any_ready ( g_stream\[0\].u_reader._0002_ Y ) ( g_stream\[0\].u_reader._0003_ A ) + USE SIGNAL ;
    - idle ( g_stream\[0\].u_reader.frame_idle$_DFFE_PN0P_ Q ) ( g_stream\[0\].u_builder._0002_ A ) + USE SIGNAL ;
    - valid ( g_stream\[0\].u_reader.frame_valid$_DFFE_PN0P_ Q ) ( g_stream\[0\].u_builder._0001_ A ) ( g_stream\[0\].u_reader._0004_ B ) ( g_stream\[0\].u_reader.frame_idle$_DFFE_PN0P_ SCD ) + USE SIGNAL ;
    - state ( g_stream\[0\].u_builder.state\[0\]$_DFFE_PN0P_ Q ) ( _0101_ A ) + USE SIGNAL ;
    - ready ( _0101_ X ) ( g_stream\[0\].u_builder._0001_ B ) ( load_slew1 A ) + USE SIGNAL ;
    - ready_copy ( load_slew1 X ) ( g_stream\[0\].u_reader._0005_ A ) ( g_stream\[0\].u_reader._0006_ B ) + USE SIGNAL ;
    - spare_00_lo_0 ( spare_00_tielo_0 L_LO ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_and2_0 A ) ( spare_00_and2_0 B ) ( spare_00_and2_1 A ) ( spare_00_and2_1 B ) + USE SIGNAL ;
    - spare_01_lo_0 ( spare_01_and2_0 A ) ( spare_01_and2_0 B ) + USE SIGNAL ;
    - a ( g_stream\[0\].u_reader._0008_ A ) ( g_stream\[0\].u_reader._0007_ B ) + USE SIGNAL ;
    - no_flush ( _0101_ B ) + USE SIGNAL ;
    - b ( g_stream\[0\].u_reader._0008_ B ) + USE SIGNAL ;
END NETS
END DESIGN
