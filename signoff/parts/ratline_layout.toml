# ratline: files, modes and layout settings
