# Settings of the 1.6 GHz grade over release 1.2's, read after each stage's own settings
