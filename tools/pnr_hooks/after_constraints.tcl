# estimates that foretell extraction by the kit's rules
set_extraction_rules_file $::rcx_rules
