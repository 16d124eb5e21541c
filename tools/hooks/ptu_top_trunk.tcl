# The balance of the clock trunk is estimated with the extraction rules in
# force. The plain estimate put the top's tree 86 ps later against the trunk
# than extraction after routing did; with the rules it came within 13 ps. The
# rules stay in force for the rest of the tree stage.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
