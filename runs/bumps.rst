Bump origin probe on the layout of R19
======================================

The drop figures assume the chip's first VDD bump at (12.5, 12.5) um and the first VSS bump at
(37.5, 37.5) um from the die's lower left corner. The chip may align its array the other way.
A copy of the sign-off configuration with the array shifted by half a pitch (VDD first at
37.5 um, VSS at 12.5 um; 15 VDD and 20 VSS bumps, 336 and 406 source points, made with the
functions of ``scripts/power_sources.py``) was run on the layout of R19:
``signoff run build/probe/prach_shifted.toml --only power,ir -D layout=build/snap_r19``.

.. list-table::
   :header-rows: 1

   * - Bump array
     - VDD
     - VSS
   * - Stated (run S5)
     - see runs/S5.rst
     - see runs/S5.rst
   * - Shifted by half a pitch
     - 2.92% (18.4 mV)
     - 2.10% (13.2 mV)

Both alignments meet 3%. With the shift VDD has 15 bumps and 0.5 mV left, at a clock buffer in
front of a delay line's pins (142.5, 16.5). Other pitches or offsets were not judged. The probe's
configuration and sources were written under the build folder and are not part of the project.
