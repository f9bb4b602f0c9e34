# Port clock buffers

# Hold the buffer that drives each macro clock pin, since the port's generated clock is declared on
# its output. Repair would otherwise size or remove it as a data buffer.
set held 0
foreach macro [[ord::get_db_block] getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        [$driver getInst] setDoNotTouch 1
        incr held
      }
    }
  }
}
puts "Port clock buffers held: $held"
