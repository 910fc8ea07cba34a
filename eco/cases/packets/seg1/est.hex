1
05b8c5041373026a8100c4d3ff1df0fd758dfbd0cdfa27df
