# lane: files, modes and layout settings
