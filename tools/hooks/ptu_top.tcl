# The router's repair would buffer every net into or over a partition against
# crosstalk, which no limit of the specification asks for. At the first global
# route that took 10,197 buffers and left 8 edges over capacity. The setting is
# kept in the database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
