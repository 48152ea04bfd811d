PNR ?= laypnr -exit
