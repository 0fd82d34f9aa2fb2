# laypnr: no cures against switching neighbours on nets into and over the lanes, which sign-off does not ask for
set_signoff_parts -noise_cures 0
