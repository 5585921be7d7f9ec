VERSION 5.8 ;
DESIGN barberry_exc ;
NETS 2 ;
    - c_dac_data\[15\] ( u_core/u_upconv/dac_data\[15\]$_DFF_PN0_ Q ) ( dac_data_delay_15 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( * 100 ) ;
    - dac_data_delay_15_x ( dac_data_delay_15 X ) ( dac_pad_driver_15 A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 0 ) ( 300 * ) ;
END NETS
END DESIGN
