1
05b9ba0412f7026b8a00c4a9ff1df3fd753afbd213fa269e
