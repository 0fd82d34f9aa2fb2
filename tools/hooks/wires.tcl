# laypnr: estimates foretell extraction by the kit's rules
set_extraction_rules_file $rc_rules
