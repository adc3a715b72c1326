# Every flop becomes its scan twin with the same drive and outputs. Run this before the power grid is built:
# OpenROAD's own scan_replace crashes after it. The twin has two more pins, which odb's swapMaster refuses, so
# a new instance takes the old one's connections and name. SCE goes to the scan enable now, SCD stays open
# until the chains are stitched on a placement.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] "${name}_scan"]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$pin getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master]} {
    utl::error FLW 902 "[$inst getName] is a $master, which has no scan twin here"
  }
}
utl::info FLW 903 "scan: $swapped flops swapped to scan flops"
