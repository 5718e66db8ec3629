===========================================
Wire model: the fit to run full-23's layout
===========================================

``scripts/calibrate_rc.py`` on full-23's final DEF with the views' extraction at ss
(maximum rules) and at ff (minimum rules), nets over 50 um:

.. code-block:: text

   python3 scripts/calibrate_rc.py final/muriqui_hfb.def views/muriqui_hfb_ss_100C_1v60.spef
   nets fitted: 27920 (longer than 50.0 um)
   total wire 7467 mm, total capacitance 1525.9 pF
   capacitance fit: median error 5.9%, 90th percentile 13.5%
   met1: 0.1923 fF/um, 1.6636 ohm/um, 2567 mm
   met2: 0.1904 fF/um, 1.6384 ohm/um, 2403 mm
   met3: 0.2245 fF/um, 0.1903 ohm/um, 1870 mm
   met4: 0.2151 fF/um, 0.1863 ohm/um, 628 mm

   python3 scripts/calibrate_rc.py final/muriqui_hfb.def views/muriqui_hfb_ff_n40C_1v95.spef
   capacitance fit: median error 4.9%, 90th percentile 11.9%
   met1: 0.1611 fF/um, 0.9343 ohm/um
   met2: 0.1481 fF/um, 0.9094 ohm/um
   met3: 0.1868 fF/um, 0.0862 ohm/um
   met4: 0.1786 fF/um, 0.0826 ohm/um

Against the fit to full-10's layout that the flow used up to full-23:

.. list-table::
   :header-rows: 1

   * - Layer
     - capacitance at ss, full-10 / full-23 (fF/um)
     - capacitance at ff
     - resistance at ss (ohm/um)
   * - met1
     - 0.1832 / 0.1923 (+5.0%)
     - 0.1551 / 0.1611 (+3.9%)
     - 1.680 / 1.664
   * - met2
     - 0.1893 / 0.1904 (+0.6%)
     - 0.1483 / 0.1481
     - 1.647 / 1.638
   * - met3
     - 0.2182 / 0.2245 (+2.9%)
     - 0.1801 / 0.1868 (+3.7%)
     - 0.1943 / 0.1903
   * - met4
     - 0.2037 / 0.2151 (+5.6%)
     - 0.1702 / 0.1786 (+4.9%)
     - 0.1905 / 0.1863

The routed lengths moved from met3 and met4 to met1 and met2 (full-10: 2,173, 2,175,
2,232 and 958 mm), so the placement estimate's weights change too. flow/config.tcl takes
the full-23 fit and weights from run full-24 on.
