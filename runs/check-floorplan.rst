Floorplan check on a bad input
==============================

To see ``flow/check_floorplan.py`` fail, we damaged a copy of the placed DEF
of part-place-3 in three ways: the tag SRAM turned to FS (mirrored in y), the
pin ``ray_valid`` moved to the north edge, and one hold-buffer blockage deleted.
The check exited 1 with::

    FAIL  u_node_cache.u_tags.u_tag_sram.u_ram orientation FS (R0 or MY)
    FAIL  u_node_cache.u_tags.u_tag_sram.u_ram inside the core
    FAIL  u_node_cache.u_tags.u_tag_sram.u_ram pins face the logic (east side, 0.0 um to the core edge)
    FAIL  u_node_cache.u_tags.u_tag_sram.u_ram has a 3 um hold-buffer strip along its pin edge
    FAIL  u_trail_store.u_lower.u_rf has a 3 um hold-buffer strip along its pin edge
    FAIL  1027 signal pins on the south edge (1 elsewhere: ray_valid)
    check_floorplan: 6 failed

On the undamaged DEF of the same run it found one real fault: the tag SRAM
stood 6 nm above the core, because the placer moved its corner up onto the M4
track grid. The floorplan now rounds SRAM corners down onto the site grid in x
and the M4 track grid in y, and part-place-4 passes all 67 checks.
