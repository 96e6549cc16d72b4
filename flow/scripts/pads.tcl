# pad centres in um along each edge, counted from the core's south-west corner
# signal pads of the west, south and east edges face the north band and the spine, where the macro columns leave room for their wiring
# west and east run south to north, north and south run west to east
set pad_plan {
  IO_WEST {
    u_pad_iovss_w 200 u_pad_vdd_w 450 u_pad_vss_w 700 u_pad_iovdd_w 950
    u_pad_rst_n 1250 u_pad_tdm_data_0 1350 u_pad_tdm_data_1 1450 u_pad_tdm_data_2 1550
    u_pad_tdm_data_3 1650 u_pad_tdm_fsync 1750 u_pad_tdm_bclk 1850 u_pad_clk 1950
  }
  IO_NORTH {
    u_pad_iovss_n 60 u_pad_spi_sclk 220 u_pad_spi_cs_n 380 u_pad_vdd_n 540
    u_pad_spi_mosi 700 u_pad_spi_miso 860 u_pad_vss_n 1020 u_pad_irq 1180
    u_pad_ping_sync 1340 u_pad_iovdd_n 1500
  }
  IO_SOUTH {
    u_pad_vdd_s 100 u_pad_vss_s 250 u_pad_scan_in_0 400 u_pad_scan_out_0 530
    u_pad_iovdd_s 650 u_pad_test_mode 760 u_pad_scan_en 850 u_pad_jtag_trst_n 940
    u_pad_jtag_tck 1030 u_pad_jtag_tms 1120 u_pad_jtag_tdi 1210 u_pad_jtag_tdo 1300
    u_pad_scan_in_1 1420 u_pad_scan_out_1 1540 u_pad_iovss_s 1660 u_pad_scan_in_2 1780
    u_pad_scan_out_2 1900
  }
  IO_EAST {
    u_pad_iovss_e 100 u_pad_vdd_e0 330 u_pad_vss_e0 560 u_pad_vdd_e1 790
    u_pad_vss_e1 1020 u_pad_scan_in_3 1230 u_pad_scan_out_3 1330 u_pad_scan_in_4 1430
    u_pad_scan_out_4 1530 u_pad_scan_in_5 1630 u_pad_scan_out_5 1720 u_pad_iovdd_e 1900
  }
}

# pad ring rows
set pad_height 180
set ring_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $ring_offset

# signal and supply pads
set placed {}
dict for {row pads} $pad_plan {
  if {$row in {IO_WEST IO_EAST}} {
    set core_origin [dbu [[core_box] yMin]]
  } else {
    set core_origin [dbu [[core_box] xMin]]
  }
  foreach {pad centre} $pads {
    if {[[top_block] findInst $pad] eq "NULL"} {
      stage_fail "pad $pad is not in the netlist"
    }
    set half_width [dbu [expr {[[[[top_block] findInst $pad] getMaster] getWidth] / 2}]]
    place_pad -row $row -location [expr {$core_origin + $centre - $half_width}] $pad
    lappend placed $pad
  }
}
foreach inst [insts_of_master sg13g2_IOPad*] {
  if {[$inst getName] ni $placed} {
    stage_fail "pad [$inst getName] has no place on the ring"
  }
}

# the kit's supply pads break spacing rules where they abut another pad, so every pad keeps a filler on both sides
set pad_gap_min 10
dict for {row pads} $pad_plan {
  set centres [lsort -real [dict values $pads]]
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    if {$b - $a < 80 + $pad_gap_min} {
      stage_fail "pads on $row at $a and $b leave less than $pad_gap_min um for a filler"
    }
  }
}

place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
# the ring's supply buses join the core and I/O nets before abutment would give them nets of their own
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) $placed -offset "5.0 -$::env(IO_BONDPAD_SIZE)"
remove_io_rows
