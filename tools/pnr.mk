PNR ?= laypnr -exit
PNR_HOOKS ?= tools
export PNR_HOOKS
