# SPARE CLUSTER
# ASAP7 has no 2:1 mux, so AO22 with the cluster's inverter stands in for it.
set spare_gates {
  nand NAND2x1_ASAP7_75t_L
  nor  NOR2x1_ASAP7_75t_L
  inv  INVx2_ASAP7_75t_L
  buf  BUFx2_ASAP7_75t_L
  aoi  AOI22x1_ASAP7_75t_L
  oai  OAI22x1_ASAP7_75t_L
  xor  XOR2x1_ASAP7_75t_L
  mux  AO22x1_ASAP7_75t_L
}
set spare_flops {
  flop0 SDFHx1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
}
set spare_tie {tie TIELOx1_ASAP7_75t_L}

proc spare_cluster_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach {name master_name} [concat $::spare_gates $::spare_flops $::spare_tie] {
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}
