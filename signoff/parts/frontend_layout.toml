# frontend: files, modes and layout settings
