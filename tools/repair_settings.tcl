# Repair settings of laypnr, for the placement stage of the top

# Area that the setup repair may spend for each period of slack it wins
proc set_repair_area_price {ratio} {
  set_opt_config -area_per_period $ratio
}
