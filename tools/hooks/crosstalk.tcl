# laypnr: timing and repair count what switching neighbours do to edges, and no other part of its
# sign-off aim. The setting is kept in the database, so routing and the ECO repair go on with it.
set_signoff_aim -share 1 -early 1 -coupling 2 -stacks 0 -ports 0
set_signoff_parts -layout 0 -timecheck_fences 0 -noise_cures 0 -fitted_terms 0 -crosstalk_terms 1
