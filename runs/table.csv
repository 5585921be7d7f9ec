run,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
flow-bringup-standin,place,-9.255,-45.345,-0.186,not run,not run,93000
first-placement-1,place,-4.385,-276.524,-0.505,not run,not run,865000
first-placement-2,place,-4.211,-50.839,-0.505,not run,not run,840000
clock-tree-and-route,place,-1.598,-172.177,-0.448,not run,not run,847902
clock-tree-and-route-1,cts,-0.098,-0.098,-0.358,not run,not run,922149
clock-tree-and-route-1,grt,-0.667,-4.215,-0.252,0,not run,923000
clock-tree-and-route-2,cts,-0.064,-0.064,-0.340,not run,not run,923445
clock-tree-and-route-2,grt,-0.538,-4.212,-0.204,0,not run,924000
detailed-route-and-gds,place,-1.991,-36.736,-0.451,not run,not run,not read
detailed-route-and-gds,grt,0.094,0.000,-0.005,0,not run,957056
detailed-route-and-gds,route,0.774,0.000,-0.039,0,0,957851
detailed-route-and-gds,final,0.774,0.000,-0.039,0,not run,957851
signoff-first-pass,signoff,-2.552,not read,-0.609,0,700820,957851
signoff-first-pass-eco,signoff,0.153,0.000,0.062,0,not run,961441
rtl-changes-and-placement-9de9757,place,-1.996,-23.930,-0.453,not run,not run,not read
rtl-changes-and-placement-9b7480e,place,-1.995,-23.978,-0.449,not run,not run,not read
second-pass-eco-9de9757,signoff,0.264,not read,0.081,0,not run,961000
second-pass-9fe7013,signoff,0.173,not read,-0.006,0,0,962460
second-pass-f2bd518,signoff,0.296,not read,0.068,0,0,960155
placement-dac-model-f2bd518,place,0.246,0.000,-0.450,not run,not run,not read
third-pass-9daac09,signoff,0.042,not read,0.073,0,0,960228
third-pass-65b5f84,signoff,0.042,not read,0.073,0,0,960231
fourth-pass-450b034,place,-0.169,-0.526,-0.457,not run,not run,not read
fourth-pass-450b034,grt,-0.188,-1.659,-0.060,0,not run,not read
fourth-pass-34aa2c2,signoff,0.461,not read,0.064,0,0,962470
fourth-pass-23f9a7e,signoff,0.474,not read,0.060,0,0,962575
release-1.0-fa7c56a,signoff,0.474,not read,0.060,0,0,962575
eco-offset-binary-6d117c2,signoff,0.474,not read,0.060,0,0,963071
eco-offset-binary-5000ab8,signoff,0.474,not read,0.060,0,0,963071
release-2.0-base-b1f506f,signoff,0.305,not read,0.091,0,0,973402
constraints-falling-edge-b29d312,signoff,0.258,not read,-0.096,0,0,973901
constraints-capture-items-e8fbe1f,signoff,0.279,not read,0.029,0,0,974427
constraints-fill-setup-4cceff3,signoff,0.301,not read,0.029,0,0,974427
antenna-diodes-fe404e0,signoff,0.035,not read,0.053,0,0,989130
capture-hold-antenna-margin-38dd2a9,fill_setup,0.199,not read,0.055,not read,0,not read
