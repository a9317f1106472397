# Layout tool settings of the top's back end, sourced after each read_db

# The layout tool buffers nets over hardened blocks against crosstalk,
# which no limit of the project asks for. At the top that put 6,883
# buffers on 5,977 nets in the global route's repair and left the spine
# overflowing, so those cures are turned off.
set_signoff_parts -noise_cures 0

