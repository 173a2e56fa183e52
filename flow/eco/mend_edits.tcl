# No cell edits: the mend round reroutes the nets of ECO_REROUTE only
