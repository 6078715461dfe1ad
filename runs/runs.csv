run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,placed_cells,slvt_pct
packer-1,pbc_packer,place,c0a941e,24.0,0.0,-22.9,0,n/a,7483,70,30913,6.9
packer-2,pbc_packer,place,13d6029,18.5,0.0,-23.1,0,n/a,7794,70,33085,4.1
packer-3,pbc_packer,place,02c2554,31.1,0.0,-22.5,0,n/a,7852,65,33311,3.4
lane-1,pbc_lane,place,6da14f9/a1cd8d8,-80.0,-47401.6,-16.9,2,n/a,6300,65,24429,5.5
lane-2,pbc_lane,place,c0013f6,31.1,0.0,-23.4,1,n/a,6296,65,24275,4.0
packer-4,pbc_packer,place,c0013f6,12.1,0.0,-20.6,0,n/a,7833,65,33549,3.6
lane-3,pbc_lane,place,d29ea1b,26.1,0.0,-20.1,4,n/a,6364,65,24973,2.1
packer-5,pbc_packer,place,d29ea1b,12.2,0.0,-21.0,0,n/a,9677,65,41851,3.5
top-2,pbc,route,d29ea1b,16.5,0.0,-43.6,4,n/a,80441,84,56839,2.9
top-3,pbc,route,5d05c54,18.8,0.0,-43.6,25,n/a,80586,84,58344,2.9
lane-cts-1,pbc_lane,cts,2aa7306,-4.0,n/a,-30.5,n/a,n/a,n/a,n/a,n/a,n/a
packer-cts-1,pbc_packer,cts,2aa7306,3.7,n/a,-31.5,n/a,n/a,n/a,n/a,n/a,n/a
lane-4,pbc_lane,place,aa47ab7,26.1,0.0,-20.1,4,n/a,6364,65,24973,2.1
packer-6,pbc_packer,place,aa47ab7,12.2,0.0,-21.0,0,n/a,9677,65,41851,3.5
top-4,pbc,route,aa47ab7,18.4,0.0,-54.1,6,n/a,80560,84,58415,6.0
lane-route-1,pbc_lane,route,90a47e0,9.4,0.0,4.3,0,0,6566,68,28259,n/a
packer-route-1,pbc_packer,route,90a47e0,4.0,0.0,0.3,0,0,10212,69,48645,n/a
lane-route-2,pbc_lane,route,3c7e6e9,-0.1,-0.1,2.5,0,0,6600,68,28904,3.5
packer-route-2,pbc_packer,route,3c7e6e9,-3.5,-25.2,-0.2,0,0,10188,69,48378,15.5
top-route-1,pbc,route,3c7e6e9,13.9,0.0,9.8,289,0,82101,86,76600,6.0
lane-route-3,pbc_lane,route,29b43e0,1.4,0.0,3.2,0,0,6621,68,29060,3.2
packer-route-3,pbc_packer,route,7f32222,5.8,0.0,0.5,0,0,10344,70,51117,19.9
top-trunk-1,pbc,route,9f233d6,15.9,0.0,3.0,1713,0,n/a,n/a,n/a,7.5
top-route-3,pbc,route,a89d0a6,36.6,0.0,6.1,1713,0,82132,86,76687,5.9
top-route-4,pbc,route,817130c,27.3,0.0,8.5,1242,0,82038,86,76489,5.6
top-variant-1,pbc,route,817130c,24.8,0.0,3.6,762,0,82159,86,n/a,n/a
top-eco-1,pbc,eco,afff459,27.3,0.0,8.5,n/a,0,n/a,n/a,76496,5.6
lane-rel2,pbc_lane,place,2a79c3b,33.4,0.0,-23.3,4,n/a,6362,65,24783,3.2
packer-rel2,pbc_packer,place,2a79c3b,21.6,0.0,-19.4,0,n/a,9689,65,41647,3.7
top-rel2,pbc,place,2a79c3b,44.9,0.0,-43.4,n/a,n/a,80580,84,57920,4.2
lane-rel21,pbc_lane,final,56861c1,14.1,0.0,-2.3,n/a,0,4739,68,31507,7.1
packer-rel21,pbc_packer,final,56861c1,16.1,0.0,5.0,n/a,0,8468,63,49133,15.8
top-rel21,pbc,final,56861c1,45.9,0.0,10.6,n/a,0,n/a,n/a,77617,5.8
lane-rel21b,pbc_lane,final,a84b26e,7.2,0.0,4.0,n/a,0,4760,68,31677,4.5
packer-rel21b,pbc_packer,final,a84b26e,8.8,0.0,6.1,n/a,0,8590,63,51140,19.1
top-rel21b,pbc,final,a84b26e,36.3,0.0,8.8,n/a,0,n/a,n/a,78471,5.5
lane-rel21c,pbc_lane,final,2202333,7.2,0.0,4.0,n/a,0,4760,68,31677,4.5
packer-rel21c,pbc_packer,final,2202333,8.8,0.0,6.1,n/a,0,8590,63,51140,19.1
top-rel21c,pbc,final,2202333,36.3,0.0,8.8,n/a,0,n/a,n/a,78471,5.5
lane-rel21d,pbc_lane,final,17dd0c0,4.0,0.0,0.8,n/a,0,4719,68,31395,6.7
packer-rel21d,pbc_packer,final,17dd0c0,10.2,0.0,5.2,n/a,0,8568,63,50704,20.0
top-rel21d,pbc,final,117e631,33.9,0.0,6.9,n/a,0,n/a,n/a,76619,5.5
