# ============================================================================
# pnr_settings.tcl : laypnr settings beyond OpenROAD's commands
# ============================================================================

# laypnr's repairs also buffer nets that switching neighbours could flip
# (RSZ-9970) or that need sharper edges into blocks (RSZ-9972). No limit of
# the kit or of sign-off asks for these buffers, so the cures are switched
# off. The setting is kept in the database.
set_signoff_parts -noise_cures 0
