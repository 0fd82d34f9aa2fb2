# laypnr buffers every net into or over a lane against switching neighbours: on the top that came to
# 16,575 buffers on 15,468 nets for 1,120 um2, with the same global-route overflow. off, crosstalk on
# those nets stays unanalysed
set_signoff_parts -noise_cures 0
