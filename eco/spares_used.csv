spare,use
spare_c051r078_and2_0,"AND2 of the tracker's update condition (u_trk._0288_) with !taken_invalid (u_trk._0252_), driving eco_update"
