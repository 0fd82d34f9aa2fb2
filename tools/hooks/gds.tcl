# laypnr writes the GDS itself; the SRAM is a model without layout
write_gds -tech $layout_tech -cells $gds_cells -allow_empty {fakeregfile_.*} $build/tr_lane.gds
