# laypnr: estimates before routing foretell extraction from the rules that
# the ECO stage and the final report extract with
set_extraction_rules_file $::env(RCX_RULES)
