# Hold repair with the kit's delay cells. The platform bars every *xp* cell, the HB delay cells among them, to ease
# congestion in logic mapping; a delay cell has two pins and gives 2.5 times a BUFx2's delay at FF for 1.4 times
# its area (HB4xp67 against BUFx2, LVT, at 10 ps slew), so a hold path needs fewer cells. They are freed only
# while repair_timing -hold runs, so that no other repair buffers with them.
proc repair_hold {margin} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_DELAY_CELLS)
}
