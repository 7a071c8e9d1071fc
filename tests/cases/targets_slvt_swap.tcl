read_db $::env(DATABASE)
set database [ord::get_db]

# SLVT SWAP
# Every third standard cell takes its SLVT twin. Names and pins stay as they
# were, so the level's SPEF still matches the copy.
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || ![regexp {^(.*_ASAP7_75t_)[LR]$} [$master getName] -> stem]} {
    continue
  }
  if {[incr count] % 3} {
    continue
  }
  set twin [$database findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped of $count cells swapped to SLVT"
write_db $::env(OUTPUT)
