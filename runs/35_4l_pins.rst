Run 35: the derivative's pins committed
=======================================

Settings: run 34's with PIN_PLACES = flow/pin_places_4l.tcl, written from run
34's final DEF by scripts/pin_places.py.

The floorplan now places every signal pin with place_pin from the committed
file, so the pins stay where run 34's pin placer put them whatever the later
runs change. The final DEF equals run 34's but for the 386 pins' status, which
is FIXED in place of PLACED; every cell, wire and via is the same. ``make
4l-pins-check`` compares the final DEF's pins with the file.
