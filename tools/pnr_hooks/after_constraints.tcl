# estimates that foretell extraction by the kit's rules
hook estimate_rules
