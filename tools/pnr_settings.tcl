# Router settings

# Turn off the cures of nets that neighbours throw. No limit of the specification
# asks for them, and they can add thousands of buffers. The database keeps the setting.
set_signoff_parts -noise_cures 0
