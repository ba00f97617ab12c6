# ============================================================================
# commit_deferred.tcl : status word 2 bit 3 from spare cells
# ============================================================================

# Release 1.4 on the release 1.3 database. A net is named by a pin that is
# on it in the base (INST/PIN) or is new (new:NAME). Every net that is named
# by a pin keeps its driver and gains loads.

# Spares put to use
set spare_used {
  spare_g29_inv_0
  spare_g29_mux2_0
  spare_g29_reg_0
  spare_g29_buf_0
  spare_g35_aoi21_0
  spare_g35_inv_0
}

# Connections
#   _35204_/Y  nor of commit_busy and good_now (write enable, low true)
#   _23262_/Y  frame start, low true, ahead of the buffers into load_in_force
#   _36925_/Y  status word select 2
#   _36920_/Y  status word bit 3 of release 1.3
set eco_connections {
  spare_g29_inv_0    A        _35204_/Y
  spare_g29_inv_0    Y        new:eco_write_enable
  spare_g29_mux2_0   A0       new:eco_write_enable
  spare_g29_mux2_0   A1       new:eco_status_deferred
  spare_g29_mux2_0   S        _23262_/Y
  spare_g29_mux2_0   X        new:eco_status_deferred_next
  spare_g29_reg_0    D        new:eco_status_deferred_next
  spare_g29_reg_0    Q        new:eco_status_deferred
  spare_g29_reg_0    RESET_B  u_core/u_config/noise_shadow[118]_reg/RESET_B
  spare_g29_buf_0    A        new:eco_status_deferred
  spare_g29_buf_0    X        new:eco_status_deferred_east
  spare_g35_aoi21_0  A1       _36925_/Y
  spare_g35_aoi21_0  A2       new:eco_status_deferred_east
  spare_g35_aoi21_0  B1       _36920_/Y
  spare_g35_aoi21_0  Y        new:eco_status_bit3_n
  spare_g35_inv_0    A        new:eco_status_bit3_n
  spare_g35_inv_0    Y        new:eco_status_bit3
  place23019         A        new:eco_status_bit3
}

# Scan: the register goes into the chain ahead of the register named next,
# with its scan enable from the pin named last. The next register's own
# scan enable net already has eight loads, Liberty's limit.
set eco_scan {
  spare_g29_reg_0  u_core/u_config/noise_shadow[118]_reg  u_core/u_config/noise_in_force[358]_reg/SCE
}
