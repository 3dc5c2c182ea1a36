# Layout tool options for every repair

# Turn off crosstalk buffering
# No limit asks for it, and at a top it added thousands of buffers and overflowed the channels.
set_signoff_parts -noise_cures 0
