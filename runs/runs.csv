run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,placed_cells,slvt_pct
packer-1,pbc_packer,place,c0a941e,24.0,0.0,-22.9,0,n/a,7483,70,30913,6.9
packer-2,pbc_packer,place,13d6029,18.5,0.0,-23.1,0,n/a,7794,70,33085,4.1
packer-3,pbc_packer,place,02c2554,31.1,0.0,-22.5,0,n/a,7852,65,33311,3.4
