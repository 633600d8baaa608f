run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
r001,spmv_part,place,34.8,0,,,,4895,runs/r001_first_placement.rst
r001,spmv_top,place,20.2,0,,,,108453,runs/r001_first_placement.rst
