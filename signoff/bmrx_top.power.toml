# written by make power-sources from the top's power grid stage (flow/bmrx_top/pdn.tcl); do not edit
[power]
sources.VDD = [
  ["M9", 13.580, 7.580],
  ["M9", 13.580, 13.580],
  ["M9", 13.580, 19.580],
  ["M9", 13.580, 57.580],
  ["M9", 13.580, 63.580],
  ["M9", 13.580, 69.580],
  ["M9", 13.580, 107.580],
  ["M9", 13.580, 113.580],
  ["M9", 13.580, 119.580],
  ["M9", 63.580, 7.580],
  ["M9", 63.580, 13.580],
  ["M9", 63.580, 19.580],
  ["M9", 63.580, 57.580],
  ["M9", 63.580, 63.580],
  ["M9", 63.580, 69.580],
  ["M9", 63.580, 107.580],
  ["M9", 63.580, 113.580],
  ["M9", 63.580, 119.580],
  ["M9", 113.580, 7.580],
  ["M9", 113.580, 13.580],
  ["M9", 113.580, 19.580],
  ["M9", 113.580, 57.580],
  ["M9", 113.580, 63.580],
  ["M9", 113.580, 69.580],
  ["M9", 113.580, 107.580],
  ["M9", 113.580, 113.580],
  ["M9", 113.580, 119.580],
  ["M9", 163.580, 7.580],
  ["M9", 163.580, 13.580],
  ["M9", 163.580, 19.580],
  ["M9", 163.580, 57.580],
  ["M9", 163.580, 63.580],
  ["M9", 163.580, 69.580],
  ["M9", 163.580, 107.580],
  ["M9", 163.580, 113.580],
  ["M9", 163.580, 119.580],
  ["M9", 213.580, 7.580],
  ["M9", 213.580, 13.580],
  ["M9", 213.580, 19.580],
  ["M9", 213.580, 57.580],
  ["M9", 213.580, 63.580],
  ["M9", 213.580, 69.580],
  ["M9", 213.580, 107.580],
  ["M9", 213.580, 113.580],
  ["M9", 213.580, 119.580],
  ["M9", 263.580, 7.580],
  ["M9", 263.580, 13.580],
  ["M9", 263.580, 19.580],
  ["M9", 263.580, 57.580],
  ["M9", 263.580, 63.580],
  ["M9", 263.580, 69.580],
  ["M9", 263.580, 107.580],
  ["M9", 263.580, 113.580],
  ["M9", 263.580, 119.580],
  ["M9", 313.580, 7.580],
  ["M9", 313.580, 13.580],
  ["M9", 313.580, 19.580],
  ["M9", 313.580, 57.580],
  ["M9", 313.580, 63.580],
  ["M9", 313.580, 69.580],
  ["M9", 313.580, 107.580],
  ["M9", 313.580, 113.580],
  ["M9", 313.580, 119.580],
  ["M9", 363.580, 7.580],
  ["M9", 363.580, 13.580],
  ["M9", 363.580, 19.580],
  ["M9", 363.580, 57.580],
  ["M9", 363.580, 63.580],
  ["M9", 363.580, 69.580],
  ["M9", 363.580, 107.580],
  ["M9", 363.580, 113.580],
  ["M9", 363.580, 119.580],
  ["M9", 413.580, 7.580],
  ["M9", 413.580, 13.580],
  ["M9", 413.580, 19.580],
  ["M9", 413.580, 57.580],
  ["M9", 413.580, 63.580],
  ["M9", 413.580, 69.580],
  ["M9", 413.580, 107.580],
  ["M9", 413.580, 113.580],
  ["M9", 413.580, 119.580],
  ["M9", 463.580, 7.580],
  ["M9", 463.580, 13.580],
  ["M9", 463.580, 19.580],
  ["M9", 463.580, 57.580],
  ["M9", 463.580, 63.580],
  ["M9", 463.580, 69.580],
  ["M9", 463.580, 107.580],
  ["M9", 463.580, 113.580],
  ["M9", 463.580, 119.580],
  ["M9", 513.580, 7.580],
  ["M9", 513.580, 13.580],
  ["M9", 513.580, 19.580],
  ["M9", 513.580, 57.580],
  ["M9", 513.580, 63.580],
  ["M9", 513.580, 69.580],
  ["M9", 513.580, 107.580],
  ["M9", 513.580, 113.580],
  ["M9", 513.580, 119.580],
  ["M9", 563.580, 7.580],
  ["M9", 563.580, 13.580],
  ["M9", 563.580, 19.580],
  ["M9", 563.580, 57.580],
  ["M9", 563.580, 63.580],
  ["M9", 563.580, 69.580],
  ["M9", 563.580, 107.580],
  ["M9", 563.580, 113.580],
  ["M9", 563.580, 119.580],
  ["M9", 613.580, 7.580],
  ["M9", 613.580, 13.580],
  ["M9", 613.580, 19.580],
  ["M9", 613.580, 57.580],
  ["M9", 613.580, 63.580],
  ["M9", 613.580, 69.580],
  ["M9", 613.580, 107.580],
  ["M9", 613.580, 113.580],
  ["M9", 613.580, 119.580],
  ["M9", 663.580, 7.580],
  ["M9", 663.580, 13.580],
  ["M9", 663.580, 19.580],
  ["M9", 663.580, 57.580],
  ["M9", 663.580, 63.580],
  ["M9", 663.580, 69.580],
  ["M9", 663.580, 107.580],
  ["M9", 663.580, 113.580],
  ["M9", 663.580, 119.580],
  ["M9", 713.580, 7.580],
  ["M9", 713.580, 13.580],
  ["M9", 713.580, 19.580],
  ["M9", 713.580, 57.580],
  ["M9", 713.580, 63.580],
  ["M9", 713.580, 69.580],
  ["M9", 713.580, 107.580],
  ["M9", 713.580, 113.580],
  ["M9", 713.580, 119.580],
]
sources.VSS = [
  ["M9", 38.580, 32.580],
  ["M9", 38.580, 38.580],
  ["M9", 38.580, 44.580],
  ["M9", 38.580, 82.580],
  ["M9", 38.580, 88.580],
  ["M9", 38.580, 94.580],
  ["M9", 38.580, 132.580],
  ["M9", 38.580, 138.580],
  ["M9", 38.580, 144.580],
  ["M9", 88.580, 32.580],
  ["M9", 88.580, 38.580],
  ["M9", 88.580, 44.580],
  ["M9", 88.580, 82.580],
  ["M9", 88.580, 88.580],
  ["M9", 88.580, 94.580],
  ["M9", 88.580, 132.580],
  ["M9", 88.580, 138.580],
  ["M9", 88.580, 144.580],
  ["M9", 138.580, 32.580],
  ["M9", 138.580, 38.580],
  ["M9", 138.580, 44.580],
  ["M9", 138.580, 82.580],
  ["M9", 138.580, 88.580],
  ["M9", 138.580, 94.580],
  ["M9", 138.580, 132.580],
  ["M9", 138.580, 138.580],
  ["M9", 138.580, 144.580],
  ["M9", 188.580, 32.580],
  ["M9", 188.580, 38.580],
  ["M9", 188.580, 44.580],
  ["M9", 188.580, 82.580],
  ["M9", 188.580, 88.580],
  ["M9", 188.580, 94.580],
  ["M9", 188.580, 132.580],
  ["M9", 188.580, 138.580],
  ["M9", 188.580, 144.580],
  ["M9", 238.580, 32.580],
  ["M9", 238.580, 38.580],
  ["M9", 238.580, 44.580],
  ["M9", 238.580, 82.580],
  ["M9", 238.580, 88.580],
  ["M9", 238.580, 94.580],
  ["M9", 238.580, 132.580],
  ["M9", 238.580, 138.580],
  ["M9", 238.580, 144.580],
  ["M9", 288.580, 32.580],
  ["M9", 288.580, 38.580],
  ["M9", 288.580, 44.580],
  ["M9", 288.580, 82.580],
  ["M9", 288.580, 88.580],
  ["M9", 288.580, 94.580],
  ["M9", 288.580, 132.580],
  ["M9", 288.580, 138.580],
  ["M9", 288.580, 144.580],
  ["M9", 338.580, 32.580],
  ["M9", 338.580, 38.580],
  ["M9", 338.580, 44.580],
  ["M9", 338.580, 82.580],
  ["M9", 338.580, 88.580],
  ["M9", 338.580, 94.580],
  ["M9", 338.580, 132.580],
  ["M9", 338.580, 138.580],
  ["M9", 338.580, 144.580],
  ["M9", 388.580, 32.580],
  ["M9", 388.580, 38.580],
  ["M9", 388.580, 44.580],
  ["M9", 388.580, 82.580],
  ["M9", 388.580, 88.580],
  ["M9", 388.580, 94.580],
  ["M9", 388.580, 132.580],
  ["M9", 388.580, 138.580],
  ["M9", 388.580, 144.580],
  ["M9", 438.580, 32.580],
  ["M9", 438.580, 38.580],
  ["M9", 438.580, 44.580],
  ["M9", 438.580, 82.580],
  ["M9", 438.580, 88.580],
  ["M9", 438.580, 94.580],
  ["M9", 438.580, 132.580],
  ["M9", 438.580, 138.580],
  ["M9", 438.580, 144.580],
  ["M9", 488.580, 32.580],
  ["M9", 488.580, 38.580],
  ["M9", 488.580, 44.580],
  ["M9", 488.580, 82.580],
  ["M9", 488.580, 88.580],
  ["M9", 488.580, 94.580],
  ["M9", 488.580, 132.580],
  ["M9", 488.580, 138.580],
  ["M9", 488.580, 144.580],
  ["M9", 538.580, 32.580],
  ["M9", 538.580, 38.580],
  ["M9", 538.580, 44.580],
  ["M9", 538.580, 82.580],
  ["M9", 538.580, 88.580],
  ["M9", 538.580, 94.580],
  ["M9", 538.580, 132.580],
  ["M9", 538.580, 138.580],
  ["M9", 538.580, 144.580],
  ["M9", 588.580, 32.580],
  ["M9", 588.580, 38.580],
  ["M9", 588.580, 44.580],
  ["M9", 588.580, 82.580],
  ["M9", 588.580, 88.580],
  ["M9", 588.580, 94.580],
  ["M9", 588.580, 132.580],
  ["M9", 588.580, 138.580],
  ["M9", 588.580, 144.580],
  ["M9", 638.580, 32.580],
  ["M9", 638.580, 38.580],
  ["M9", 638.580, 44.580],
  ["M9", 638.580, 82.580],
  ["M9", 638.580, 88.580],
  ["M9", 638.580, 94.580],
  ["M9", 638.580, 132.580],
  ["M9", 638.580, 138.580],
  ["M9", 638.580, 144.580],
  ["M9", 688.580, 32.580],
  ["M9", 688.580, 38.580],
  ["M9", 688.580, 44.580],
  ["M9", 688.580, 82.580],
  ["M9", 688.580, 88.580],
  ["M9", 688.580, 94.580],
  ["M9", 688.580, 132.580],
  ["M9", 688.580, 138.580],
  ["M9", 688.580, 144.580],
]
