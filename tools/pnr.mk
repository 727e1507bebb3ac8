PNR_THREADS ?= 4
PNR ?= laypnr -exit -no_splash -threads $(PNR_THREADS)
