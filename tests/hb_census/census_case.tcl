# One case of the HB census (flow/lib/hb_census.tcl) on the small layout of
# tests/cases/layout_targets/delay_cells.def (two HB cells, bo0 and bo1):
#   CASE=load RECORD=FILE      load a record against the layout
#   CASE=repair OUT=DIR        a "setup" call that sizes bi0 into an HB
#                              master and a "hold" call that adds an HB cell
#                              named like a setup buffer; the record is saved
#                              into DIR/final/hb_cells.txt
source flow/lib/common.tcl
source flow/lib/hb_census.tcl
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/fakeram_256x128.lef
read_def tests/cases/layout_targets/delay_cells.def
set ::design(name) case
switch $::env(CASE) {
  load {
    hb_record_load_file $::env(RECORD)
    puts "census: loaded [dict size $::hb_record] cells"
  }
  repair {
    hb_record_load_file tests/cases/layout_targets/hb_hold.txt
    set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
    hb_repair route repair_timing_setup setup {
      [[block] findInst bi0] swapMaster $master
    }
    hb_repair route repair_timing_hold hold {
      set inst [odb::dbInst_create [block] $master rebuffer9]
      $inst setLocation 20000 90000
      $inst setPlacementStatus PLACED
    }
    set ::env(FLOW_BUILD) $::env(OUT)
    hb_record_save final
    puts "census: saved [dict size $::hb_record] cells"
  }
}
