# ----------------------------------------------------------------------------
# top_hooks.tcl
# laypnr settings of the top's repairs
# ----------------------------------------------------------------------------
# laypnr's repairs also buffer nets against crosstalk, which no limit of the
# top asks for and which fills the strip with buffers on its long buses.
# The setting is kept in the database, so it holds in every later stage.
set_signoff_parts -noise_cures 0
