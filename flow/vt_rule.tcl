# threshold voltage rule
# Synthesis maps the logic in LVT alone (SYNTH_DONT_USE in flow/kit.mk). SLVT then enters only
# where a repair after placement, after the tree or on global routes swaps it onto a path that
# misses setup, and each stage's report counts it against the specification's 35%.
# The strip's S2 registers and the inverters on their QN drive tile column 0's west inputs. The
# west hold budget counts their clock to pin with almost nothing to spare, so none of them may be
# SLVT, whatever a repair finds.
namespace eval vt_rule {
  variable limit_pct 35.0
}

proc vt_rule::share { cells slvt } {
  variable limit_pct
  set pct [expr { 100.0 * $slvt / $cells }]
  if { $pct >= $limit_pct } {
    error [format "vt rule: %d of %d cells are SLVT (%.1f%%), limit %.0f%%" $slvt $cells $pct $limit_pct]
  }
}

# cells that drive tile column 0's west pins, and the register behind each inverter
proc vt_rule::column0_drivers { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^u_tile_[0-9]+_0$} [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![regexp {^(ab_in|ab_ctl_in|mx_rst_n|scan_in_e)} [[$iterm getMTerm] getName]] } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] || [[[$driver getInst] getMaster] getType] ne "CORE" } {
          continue
        }
        set cell [$driver getInst]
        lappend found $cell
        if { [string match INV* [[$cell getMaster] getName]] } {
          foreach input [$cell getITerms] {
            if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
              foreach source [[$input getNet] getITerms] {
                if { [$source isOutputSignal] } {
                  lappend found [$source getInst]
                }
              }
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc vt_rule::column0 { } {
  set drivers [vt_rule::column0_drivers]
  if { [llength $drivers] == 0 } {
    error "vt rule: no driver of tile column 0 found"
  }
  set slvt {}
  foreach cell $drivers {
    if { [string match *_SL [[$cell getMaster] getName]] } {
      lappend slvt [$cell getName]
    }
  }
  if { [llength $slvt] } {
    error "vt rule: SLVT on cells that drive tile column 0: [lrange $slvt 0 9]"
  }
  puts "vt rule: [llength $drivers] cells drive tile column 0, none of them SLVT"
}
