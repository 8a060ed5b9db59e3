# one spare group taken out of a placed layout, its flops bypassed in their scan chain, which the
# floorplan check must refuse
source flow/settings.tcl
foreach name {CASE_DEF CASE_BAD_DEF CASE_GROUP} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  if {[regexp "^$::env(CASE_GROUP)_\[a-z\]+\[0-9a-z_\]*_\[0-9\]+\$" [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "no cell of group $::env(CASE_GROUP) in $::env(CASE_DEF)"
}

# the chain goes from each flop's SCD net straight on to its Q loads
foreach inst $cells {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL"} {
    continue
  }
  set chain_net [$scan_in getNet]
  set out_net [[$inst findITerm Q] getNet]
  if {$chain_net ne "NULL" && $out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $chain_net
      }
    }
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $chain_net
    }
  }
}
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
write_def $::env(CASE_BAD_DEF)
puts "removed [llength $cells] cells of $::env(CASE_GROUP)"
